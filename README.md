# OVIEDO-DSS

OVIEDO-DSS is one seeder slice of a level-1 track trigger. It takes the hits of
three downstream fibre stations over a 32-bit AXI4-Stream, stores each event in
six double-buffered SRAMs, enumerates hit triplets inside programmable slope
windows at one candidate per cycle, scores each triplet with a small INT8
network (6 inputs, 8 hidden ReLU neurons, one output) whose weights come from
an SRAM, and sends the kept seeds with search windows on four upstream strip
layers as 128-bit words, exactly 14 cycles after the candidate register. An
AHB-Lite port loads the weights and the window table and reads counters. It is
one flat block on ASAP7 at 1.2 GHz.

![Routed layout of release 1.2.1, run R11](runs/r11_layout.png)

Routed layout of release 1.2.1 (run R11, commit f56e42c; the scripts of
`make repair-pictures` run by hand on R11's final DEF), cells coloured by
unit: hit banks in the west third, the weight memory north centre, the
window table east, the network array across the middle, spare cells in
grey, the reserved M7 bands shaded. Release 1.2's picture of run R5 is
`runs/r5_eco_layout.png`, release 1.1's of run R2 `runs/r2_layout.png`.

## Targets and results

**Release 1.2.1 (release 1.2 with its repairs): SIGNOFF PASS (run R11).**
Release 1.2.1 repairs two defects of 1.2: cycles lost between events that
the throughput rule covers, and a write sampled at the last edge of a fabric
reset being carried out (`doc/release.rst`, section Release 1.2.1, and
`runs/repairs.rst`). The repairs are patches on 1.2's sources in `repair/`,
and the block is laid out anew by release 1.1's stages in
`build/oviedo_dss_repair`, with its views in `views/1.2.1`. Its clock tree
is balanced by the flow rather than by the tree builder, whose delay buffers
had set the mean latency about 60 ps above the latest gated group
(`runs/clocks.rst`, Release 1.2.1): its mean latency at SS is 326.1 ps,
against 355.3 ps on run R9's layout and release 1.2's 334.8 ps, and still
13.6 ps above release 1.0's 312.5 ps, the table's limit. Run R11, `make
signoff` with 8 threads and an empty `HOME` in a clone of commit f56e42c,
took synthesis and placement from run R10's clean-clone build (byte-equal to
R9's) and ran the tree stage and every later stage, the views, the sign-off
command and the eleven own checks. All own checks passed, and the sign-off
command failed only `rebuilt`, since the committed views were still R9's
(`runs/r11_signoff.txt`). With R11's views committed (commit 3110f75),
`signoff run --release` on R11's build ended `SIGNOFF PASS
oviedo_dss_repair: 31 passed; not applicable: frozen, antenna, levels`
(`runs/release.rst`, Release run R11). No clean clone of 3110f75 was built
through one uninterrupted `make signoff`. Run R9's layout of 1.2.1, with the
builder's tree (mean latency 355.3 ps at SS), rebuilds at commit f2738ef
(run R9's).

Two checks of 1.2 were weaker than documented. The bound from `core_rst_n`
to `hit_tready` and `seed_tvalid` runs through a synchronizer's clear arc,
which neither the sign-off command nor 1.1's and 1.2's flow timed. The flow
now times it, and `make check-reset-bound`, an own check of `make signoff`,
times both resets at SS and FF in both modes. The SRAMs have a typical view
only, so setup at SS and hold at FF on paths through them are estimates
(rows marked below): with derates founded on the kit's spread between
corners the walker reads -91.4 ps at SS and the window table's inputs
-1.9 ps at FF (`make sram-estimate`, `doc/integration.rst`, Known limits).

**Releases 1.1 and 1.2, SIGNOFF PASS (runs R2, R5, R6).** Release 1.1
passed on run R2 (commit 78ae1d9) and 1.2, its counter clear as a
metal-only ECO on 1.1's routed database, on run R5 (commit bf3d784). Their
views were revised and both were signed off again on run R6, one
uninterrupted clean-clone `make signoff` of commit 8cd9bb3 (`SIGNOFF PASS
oviedo_dss: 31 passed`, `SIGNOFF PASS oviedo_dss_eco: 32 passed`, 18 own
checks, `runs/r6_signoff.txt`). `make signoff` no longer builds them; the
ECO's scripts (`eco/`, `flow/eco_layout.mk`, `signoff/oviedo_dss_eco.toml`)
stay in the tree and run at commit 8cd9bb3.

**Release 1.3, a 1.28 GHz grade of 1.2: not built.** Its trials reached a
routed scratch database and are recorded in `runs/grade_closure.rst`; no
build, views or sign-off of it exist, and `make signoff` leaves it out.

Figures by the sign-off command unless named otherwise. Release 1.2.1's
are run R11's; release 1.1's are run R2's (release 1.2 equals them within
0.5 ps, runs R5 and R6).

| Target | Limit | Release 1.2.1 (R11) | Release 1.1 (R2) | Status of 1.2.1 |
|---|---|---|---|---|
| Setup at SS, `func` (TT, FF) | no violation | +10.7 ps (+165.3, +239.4) | +10.3 ps (+162.6, +224.1) | closed; estimate on paths through the SRAMs (walker +13.3 ps, -91.4 ps with the kit's spread) |
| Setup `shift` SS | no violation | +31.9 ps | +70.5 ps | closed |
| Hold SS / TT / FF | no violation | +5.5 / +5.2 / +3.1 ps, both modes | +13.5 / +7.2 / +2.9 ps | closed; estimate into the SRAMs (window table -1.9 ps at FF with the kit's spread) |
| Reset bounds to `hit_tready`, `seed_tvalid` | no violation at SS and FF | +161.3 / +94.9 ps at SS, `make check-reset-bound` (own check; not timed by the command) | not timed | closed (own check) |
| Synthesized and placed cells | planned about 52,000 | 57,787 and 60,922 with taps | 57,395 and 59,161 without taps | 17% above plan |
| Standard-cell power, TT, `workload` | at most 8.4 mW | 7.72 mW (clock 2.61, registers 2.80, logic 2.32) | 7.71 mW | closed |
| Total power (SRAMs estimated) | recorded | 49.6 mW | 49.6 mW | estimate |
| Clock latency at SS, mean | lower than release 1.0 (312.5 ps) | 326.1 ps (spread 101.3), clock figures of R11 (`runs/clocks.rst`) | 334.8 ps | open: 13.6 ps above 1.0's 312.5 ps; 8.7 ps below release 1.2's 334.8 ps (run R9's layout of 1.2.1: 355.3 ps) |
| Clock pin slew at TT | under 60 ps | 49.2 ps (54.9 ps at SS), clock figures | 46.8 ps | closed |
| SLVT share | at most 32% | 17.4%, floorplan check | 18.5% | closed |
| IR drop | at most 3% | 2.48% (estimate) | 2.43% / 2.50% | closed |
| Outline | die at most 23,122 um2 | 185.76 x 124.47 um = 23,122 um2 | the same | closed |
| Latency, throughput | 14 cycles, one candidate per cycle across events | 14 for every word, 1000 permille, every boundary of `event_boundary` without a lost cycle | 14, 1000 permille (cycles lost at some boundaries) | closed |
| Bench, gatesim, equivalence, coverage, mutants | the command's bars | pass, 12 runs, the same three survivors | pass, three survivors | closed |
| DRC, LVS, routing, M7 bands | clean | pass, no overflow, 0 router violations | pass | closed |
| Hand-off views | committed, rebuilt-checked | `views/1.2.1`: LEF, 12 Liberty models, 12 numbered SDCs | `views/` | closed: `views` and `views-broken` pass (R11) |

Records in `runs/`: `release.rst` (R1 to R11), `repairs.rst` (the repairs of 1.2), `repair_dry_run.rst` (run RD1), `views_revision.rst`, `eco_counter_clear.rst`
(the 1.2 ECO's development), `r3_signoff.txt`, `r5_signoff.txt`, `r6_signoff.txt`, `r8_signoff.txt`, `r9_signoff.txt`, `r10_signoff.txt`, `r11_signoff.txt`,
`hold_study.rst`,
`clocks.rst`, `abc_trial.rst`, `analyses.rst`, `size.rst`, `closure.rst`,
`runs.rst`, `grade_closure.rst` (the 1.28 GHz grade's trials, with its placement picture
`t1_grade_placement.png`), and the layout and density pictures `r11_layout.png`, `r11_density.png`, `r5_eco_layout.png`,
`r2_layout.png`, `r2_density.png`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `oviedo_dss` |
| `tb/` | Self-checking testbench and behavioural SRAM models |
| `model/` | Bit-exact reference model and the vector generator |
| `tests/` | Generated vectors (`tests/cases/`), the floorplan and four-state checks, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages of the back end |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | Specification, interface, design review, integration notes and release record |
| `runs/` | Runs table, run records and layout pictures |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts. Python 3 and GNU make come from the Debian packages.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs `signoff` on release 1.1's lock, design description, testbench,
coverage and mutants, then the lock, design and testbench of the repaired
release 1.2 (`oviedo_dss_repair`) and of the 1.28 GHz grade (each on its own
patched copy of the sources), the counter-clear test on the repaired copy,
and the repaired release through placement: its four-state reset check,
synthesis, floorplan and placement, the floorplan and scan check and the scan
shift simulation on the placed design (each also on a damaged copy, which
must fail), and `signoff --early` on the placed database. In a clean clone of
commit 3110f75 with an empty `HOME`, `make ci THREADS=4` passed in 26
minutes beside a sign-off run (run by hand, without the package
installation of `.ci/run`). Single stages:

    make synth          # ORFS synthesis
    make floorplan      # floorplan, scan flip-flops, power grid
    make place          # placement and scan chains
    make check          # floorplan and scan targets on the placed database
    make fourstate      # no output unknown after reset (Icarus)
    make scanshift      # shift through every chain (NETLIST= selects the netlist)
    make cts route eco finish   # clock tree, routing, ECO on extracted parasitics, final database and GDS
    make views          # abstract LEF, Liberty per mode and corner, netlist, SPEF, GDS, SDC
    make check-views    # abstract bands and Liberty against flat timing (check-views-broken: damaged copies)
    make pictures clock-figures   # layout and density pictures, clock-tree figures
    make sram-estimate  # paths through the SRAMs with the derates founded on the kit's spread
    make eco-src eco-synth eco-csr-test   # release 1.2: patched copy, its synthesis, the counter-clear test
    make eco-layout     # release 1.2: the netlist patch on 1.1's final database, routed among the other wires
    make grade-place grade-classes   # 1.28 GHz grade: placement with planned arrivals, worst setup by path class
    make grade-cts      # 1.28 GHz grade: clock tree with planned arrivals, classes on the repaired tree
    make grade-picture  # 1.28 GHz grade: picture of the placement
    make repair-src     # repaired release: 1.2's copy with the patches of repair/
    make repair-place repair-cts repair-route repair-eco repair-finish   # its stages, in build/oviedo_dss_repair
    make repair-views   # its views, with numbered port constraints (repair-views-commit: into views/1.2.1)
    make repair-check repair-scanshift repair-early   # its checks through placement (and -broken)
    make signoff        # the repaired release from a clean checkout to GDS and views, sign-off and own checks

The release runs follow `make signoff` on the same build, once
`runs/signoff.csv` holds that build's rows (`--record`):

    signoff run signoff/oviedo_dss_repair.toml --record -j 7 --out build/signoff/record
    signoff run signoff/oviedo_dss_repair.toml --release -j 7 --out build/signoff/release

A configuration other than release 1.1 runs the same rules in a make of its
own, with `BUILD` (build folder), `DESIGN_FILE` (design description, from
which the RTL list is read), `CONSTRAINTS` (folder of the mode and hand-off
SDCs) and `CONFIG` (sign-off configuration) set to its own values, as
`flow/repair.mk` does for `oviedo_dss_repair`. The stage scripts take the
build folder and the constraints folder from `FLOW_BUILD` and
`FLOW_CONSTRAINTS`. The defaults are release 1.1's; its database of run R2
rebuilds at commit 8cd9bb3, since the tree stage has changed since.

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

- The SRAMs have typical views only. With derates founded on the kit's
  spread between corners the walker misses setup at SS by 91.4 ps and the
  window table's inputs hold at FF by 1.9 ps; meeting that would take the
  hit banks clocked about 130 ps ahead of the walker (specification,
  Timing budget).
- The sign-off command does not time the synchronizers' clear arcs, so the
  reset bounds to `hit_tready` and `seed_tvalid` rest on the own check
  `make check-reset-bound`. The models and SDCs of 1.1 and 1.2 lack the arc
  and the bound.
- The flow's three-corner sessions read some paths a few ps better than
  sign-off's sessions of one corner (run R7); the one-corner ECO stage
  covers the difference, and its cause was not isolated.
- The resizer's buffering moves stop an ECO session on a routed database
  with RSZ-0074, so the one-corner setup round uses threshold swaps and
  upsizing alone, and the ECO stage keeps its full move list only because
  it got through on this layout (runs R7 and R9; `runs/repair_dry_run.rst`).
- Release 1.2.1 holds 1,757 hold buffers against 1.1's 1,240 (2,117 on run
  R9's layout), the rise mostly in the weight store and the hidden layer;
  the cause was not analysed (`runs/hold_study.rst`).
- Release 1.2.1's sign-off rests on run R11, whose stages up to placement
  came by copy from run R10's clean-clone build, and on `--release` after
  its views were committed; no clean clone of 3110f75 was built through one
  uninterrupted `make signoff`.
- The 1.28 GHz grade was not built (`runs/grade_closure.rst`).
- Clock latency at SS is 326.1 ps, below 1.1's 334.8 ps but 13.6 ps above
  1.0's 312.5 ps, the row's limit. The largest gated groups now set it, and
  the balance comes in steps of 18 to 25 ps (`runs/clocks.rst`).
- The placed count stands 17% above the planned 52,000 with taps. No ABC
  delay target kept the placed margin (`runs/abc_trial.rst`).
- Orders inside the tools that might follow heap addresses were not
  searched for. Run R9 repeated R8's databases byte for byte, but a build
  with other tool versions can differ.
- The timing models stay within 2.6 ps of the flat block at 5, 20 and 50 fF
  (1.2.1, run R11; 2.3 ps for 1.1 and 1.2, `runs/views_revision.rst`), the
  differences lying on the output tables between index points; transition
  tables are not checked, and output pins carry no capacitance.
- Three mutants survive, as in 1.0 (`doc/verification.rst`).
