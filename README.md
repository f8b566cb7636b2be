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

![Routed layout of run R2](runs/r2_layout.png)

Routed layout of run R2 (release 1.1, commit 78ae1d9), cells coloured by
unit: hit banks in the west third, the weight memory north centre, the window
table east, the network array across the middle, spare cells in grey, the
reserved M7 bands shaded.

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

**Release 1.2: release run R3, `--release` passing, `make signoff` failing `rebuilt` only.** Release 1.2 adds a counter clear to 1.1
as a metal-only ECO on 1.1's routed database (`doc/release.rst`, section
Release 1.2). Run R3, one uninterrupted `make signoff` in a clean clone of
commit 8f91b0a, passed all 18 own checks and every sign-off check of both
configurations except `rebuilt`, which failed on both because the Liberty
models then committed came from another build (D2) and the flow does not
repeat exactly (`runs/release.rst`, Release run R3). R3's own views were
then committed in `views/` and `views/1.2/`, and on R3's build `signoff run
--record` ended `SIGNOFF PASS oviedo_dss: 30 passed` and `SIGNOFF PASS
oviedo_dss_eco: 31 passed` (not applicable: antenna, levels, record, and
frozen for 1.1), writing both configurations' rows of `runs/signoff.csv`,
and `signoff run --release` ended `SIGNOFF PASS oviedo_dss: 31 passed` and
`SIGNOFF PASS oviedo_dss_eco: 32 passed; not applicable: antenna, levels`
(`runs/r3_signoff.txt`). An uninterrupted `make signoff` that passes
`rebuilt` as well is still open.
The ECO adds, removes, moves and resizes no cell, reroutes 95 nets, and
reads setup at SS +10.25 ps against +10.28 ps at the start, hold +2.865 ps
against +2.862 ps, port-register skew 48.92 against 48.94 ps, IR drop
2.50%. Release 1.1's figures in R3 equal R2's. Figures below are R2's for
1.1 unless named otherwise.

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

Records in `runs/`: `release.rst` (R1 and R2), `hold_study.rst`,
`clocks.rst`, `abc_trial.rst`, `analyses.rst`, `size.rst`, `closure.rst`,
`runs.rst`, and the layout and density pictures `r2_layout.png`,
`r2_density.png`.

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

It runs `signoff` on the lock, the design description, the testbench, coverage
and mutants, the four-state reset check, synthesis through placement, the
floorplan and scan check and the scan shift simulation on the placed design
(each also on a damaged copy, which must fail), and `signoff --early` on the
placed database. It takes about 25 minutes on 8 threads. Single stages:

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
    make signoff        # every view, both sign-off configurations and the own checks

The release run follows `make signoff` on the same build:

    signoff run signoff/oviedo_dss.toml --release -j 8 --out build/signoff/release

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

- Release 1.2: the uninterrupted clean-clone `make signoff` of this
  commit, with its `--record` and `--release` runs, is still to come.
- The flow does not repeat exactly: clean builds from the same commit gave
  two results (D2 and D4 against R2 and R3) that differ in two hold
  buffers' order and nearby routes, and their Liberty models differ by up
  to 5.3% on seven `scan_in` port capacitances, over `rebuilt`'s 1% bar.
  The uninterrupted `make signoff` of R3 failed `rebuilt` for that reason
  alone (`runs/release.rst`, Release run R3); the committed models are
  R3's.

- Clock latency rose by 22 ps at SS against 1.0: the low-power tree that
  meets the power target is slower, and the subtrees under the clock gates
  set the latency (`runs/clocks.rst`).
- The placed count, 59,161 without spares, stands 14% above the planned
  52,000. No ABC delay target kept the placed margin (`runs/abc_trial.rst`).
- Chain ends fall where their leaf nets are; an early port register is not
  corrected (35.1 ps against the 41.7 ps bar at SS).
- The hand-off port SDCs source the sign-off command's SDC library for
  `at_mean_arrival`, which a top must replace if it lacks that installation.
- The early Liberty models are derived from the late ones and checked at
  5 fF only. SRAM views are typical only, so power and IR are estimates.
- Three mutants survive, as in 1.0. Margins stay small (+10.3 ps setup SS,
  +2.9 ps hold FF). The detailed router does not repeat exactly at 8 threads.
