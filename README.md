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

![Routed layout of release 1.2, run R5](runs/r5_eco_layout.png)

Routed layout of release 1.2 (run R5, commit bf3d784: the ECO database,
whose placement is release 1.1's), cells coloured by unit: hit banks in the
west third, the weight memory north centre, the window table east, the
network array across the middle, spare cells in grey, the reserved M7
bands shaded. Release 1.1's picture of run R2 is `runs/r2_layout.png`.

## Targets and results

**Release 1.1, SIGNOFF PASS.** Run R2 built release 1.1 in a clean clone
with an empty `build/` at 8 threads. `make signoff` on commit cec4806 ended
`SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna,
levels` with every own check passing, and `signoff run --release` on commit
78ae1d9 (with `runs/signoff.csv` recorded from R2) ended `SIGNOFF PASS
oviedo_dss: 31 passed; not applicable: frozen, antenna, levels`. Three flow
commits reached the clone while it built, each before the stage it changes
(`runs/release.rst`). The release record, with 1.0 and 1.1 side by side, is
`doc/release.rst`. Release 1.0 (run R1, commit c3c2688) stays as recorded
there.

**Release 1.2, SIGNOFF PASS (run R5).** Release 1.2 adds a counter clear
to 1.1 as a metal-only ECO on 1.1's routed database (`doc/release.rst`,
section Release 1.2). Run R5, one uninterrupted `make signoff` in a clean
clone of commit bf3d784 with an empty `build/` at 8 threads, rebuilt
release 1.1 and the ECO and ended `SIGNOFF PASS oviedo_dss: 31 passed; not
applicable: frozen, antenna, levels` and `SIGNOFF PASS oviedo_dss_eco: 32
passed; not applicable: antenna, levels`, with all 18 own checks passing.
`signoff run --record` on R5's build rewrote both configurations' rows of
`runs/signoff.csv` (with the same content, which bf3d784 holds), and
`signoff run --release` on that build at bf3d784 ended `SIGNOFF PASS` on
both configurations, `frozen` passing on the ECO (`runs/r5_signoff.txt`).
Release 1.2 is commit bf3d784; later commits add records only. Run R3 (commit
8f91b0a) had failed `rebuilt` alone, because the flow did not repeat: scan
stitching removed tie cells in an order that followed heap addresses. With
that fixed, runs R4 and R5 and a second build in another clone and
environment agree byte for byte, and with R3 (`runs/release.rst`, Cause of
the run-to-run variation and Release run R5). The ECO adds, removes, moves
and resizes no cell, reroutes 95 nets, and reads setup at SS +10.25 ps
against +10.28 ps at the start, hold +2.865 ps against +2.862 ps,
port-register skew 48.92 against 48.94 ps, IR drop 2.50%. Release 1.1 as
R5 rebuilt it reads R2's figures. Figures below are R2's for 1.1 unless
named otherwise.

**Views revision of 1.1 and 1.2, SIGNOFF PASS (run R6).** The timing
models of both releases are now timed on the flat block at every load of
their index, so a late model is no longer up to 12 ps faster than the block
at 50 fF (`runs/views_revision.rst`, `doc/release.rst`). Run R6, one
uninterrupted `make signoff` in a clean clone of commit 8cd9bb3, ended
`SIGNOFF PASS oviedo_dss: 31 passed` and `SIGNOFF PASS oviedo_dss_eco: 32
passed`, with all 18 own checks passing, final DEFs byte-equal to R5's and
R5's figures (`runs/r6_signoff.txt`).
`--record` on R6's build left `runs/signoff.csv` unchanged, and `--release`
on it at commit 8cd9bb3 ended `SIGNOFF PASS` on both configurations. The
views revision is commit 8cd9bb3; later commits add records only.

**Release 1.3, a 1.28 GHz grade of 1.2: not signed off, not built.** The
grade (`signoff/oviedo_dss_1280.toml`, `grade/design.json`) is release 1.2
at a 781.25 ps core clock, with 1.2's RTL, pins and outline
(`doc/specification.rst`, section Speed grade at 1.28 GHz). Its bench runs
all ten cases at that clock with a latency of 14 cycles and a throughput of
1000 permille (landing check). Placed trial T1 at commit 8f75e2c, with
planned clock arrivals for the hit banks, the shift registers and the
neuron sums, passed the gate of +19 ps in every path class (worst +22.4 ps).
Trial T3 built the clock tree with the plan and met every class after
repair (worst path +3.4 ps at SS), and trial T4's global route had no
overflow and read -0.5 ps after repair (1.2 read -2.5 ps there on its way to
+10.3 ps). A scratch trial routed it clean (-3.2 ps setup, -24.4 ps hold
before the ECO stage), and its ECO stage stopped on a router error
(RSZ-0074). No build of the grade in the repository flow exists,
`make signoff` leaves it out, and a top must keep using 1.2
(`runs/grade_closure.rst`).

Figures from run R2, by the sign-off command unless named otherwise:

| Target | Limit | Release 1.1 (R2) | Release 1.0 (R1) | Status |
|---|---|---|---|---|
| Setup at SS, `func` (TT, FF) | no violation, keep +7.3 ps | +10.3 ps (+162.6, +224.1) | +7.3 ps | closed |
| Setup `shift` SS | no violation | +70.5 ps | +110.3 ps | closed |
| Hold SS / TT / FF, both modes | no violation, keep +1.8 ps | +13.5 / +7.2 / +2.9 ps | +4.0 / +5.6 / +1.8 ps | closed |
| Hold buffers | fewer than 2,200 | 1,240 (`make hold-study`) | 4,375 | closed |
| Cells without taps, spares apart | at most 60,000 | 59,161 (+805 spares) | 62,009 | closed; 14% above the planned 52,000 |
| Standard-cell power, TT, `workload` | at most 8.4 mW | 7.71 mW (clock 2.63, registers 2.74, logic 2.34) | 9.30 mW | closed |
| Total power (SRAMs estimated) | recorded | 49.6 mW | 51.2 mW | estimate |
| Clock latency at SS, mean | lower than 1.0 | 334.8 ps (spread 84.2) | 312.5 ps (56.6) | open: rose by 22 ps |
| Clock pin slew at TT | under 60 ps | 46.8 ps | 57.8 ps | closed |
| SLVT share | at most 32% | 18.5% | 18.7% | closed |
| IR drop VDD / VSS | at most 3% | 2.43% / 2.50% (estimate) | 2.45% / 2.52% | closed |
| Starting utilization, outline | 52%, die at most 23,122 um2 | 51.8%, 185.76 x 124.47 um = 23,122 um2 | the same die | closed |
| Latency, throughput | 14 cycles, one candidate per cycle | 14 for every word, 1000 permille | the same | closed |
| Bench, gatesim, equivalence, coverage, mutants | the command's bars | pass, the same three survivors | pass | closed |
| DRC, LVS, routing, M7 bands | clean | pass, 0 router violations, no overflow | pass | closed |
| Spare cells | about 1% of cell area | 115 groups, 805 cells, 1.06% (`make check`) | none | closed |
| Hand-off views | committed, rebuilt-checked | `views/`: LEF, 12 Liberty models (late and early), 4 SDCs | built only | closed |

Records in `runs/`: `release.rst` (R1 to R6), `views_revision.rst`, `eco_counter_clear.rst`
(the 1.2 ECO's development), `r3_signoff.txt`, `r5_signoff.txt`, `r6_signoff.txt`,
`hold_study.rst`,
`clocks.rst`, `abc_trial.rst`, `analyses.rst`, `size.rst`, `closure.rst`,
`runs.rst`, `grade_closure.rst` (the 1.28 GHz grade's trials, with its placement picture
`t1_grade_placement.png`), and the layout and density pictures `r5_eco_layout.png`,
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
commit bf3d784 with an empty `HOME`, `make ci THREADS=4` passed in 15 minutes
(run by hand, without the package installation of `.ci/run`), when it placed
release 1.1; the repaired release places the same block with one more
counter clear, and the landing check has not been timed since. Single
stages:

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

    signoff run signoff/oviedo_dss.toml --release -j 7 --out build/signoff/release
    signoff run signoff/oviedo_dss_eco.toml --release -j 7 --out build/signoff/release_eco

A configuration other than release 1.1 runs the same rules in a make of its
own, with `BUILD` (build folder), `DESIGN_FILE` (design description, from
which the RTL list is read), `CONSTRAINTS` (folder of the mode and hand-off
SDCs) and `CONFIG` (sign-off configuration) set to its own values, as
`flow/repair.mk` does for `oviedo_dss_repair`. The stage scripts take the
build folder and the constraints folder from `FLOW_BUILD` and
`FLOW_CONSTRAINTS`. The defaults are release 1.1's.

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

- The 1.28 GHz grade has trials up to global route in the repository flow,
  and a scratch detailed route whose ECO stage stopped on RSZ-0074 (cause
  not found). The build, the ECO stage, views, power, IR and sign-off of the grade are still to run,
  and the tree plan is not yet in its placement (`runs/grade_closure.rst`).

- The flow repeats byte for byte from the same commit since the scan
  stitching fix (R4, R5 and a second build); orders inside the tools that
  might follow heap addresses were not searched for, so a build on another
  host or tool version can still differ.
- The ECO's router may move neighbouring wires where a violation needs it
  (two moved in R5); the first plan held them strictly.
- Clock latency rose by 22 ps at SS against 1.0: the low-power tree that
  meets the power target is slower, and the subtrees under the clock gates
  set the latency (`runs/clocks.rst`).
- The placed count, 59,161 without spares, stands 14% above the planned
  52,000. No ABC delay target kept the placed margin (`runs/abc_trial.rst`).
- Chain ends fall where their leaf nets are; an early port register is not
  corrected (35.1 ps against the 41.7 ps bar at SS).
- 1.1's hand-off port SDCs source the sign-off command's SDC library for
  `at_mean_arrival`, which a top must replace if it lacks that
  installation; 1.2's numbered SDCs (`views/1.2/`) give the figures as
  numbers, taken with the SPEF read before the SDC (read the other way
  round, the core port budgets move by up to 6 ps).
- The timing models of 1.1 and 1.2 were revised (`runs/views_revision.rst`):
  each output table is timed on the flat block, and both models stay within
  2.3 ps of it at 5, 20 and 50 fF (the check allows 5 ps). At 50 fF the late
  model is still up to 2.2 ps faster, from interpolation between index
  points. Output pins now carry no capacitance, and the transition tables
  are not checked. SRAM views are typical only, so power and IR are
  estimates.
- Three mutants survive, as in 1.0. Margins stay small (+10.3 ps setup SS,
  +2.9 ps hold FF).
