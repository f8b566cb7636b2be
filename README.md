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

![Routed layout of run F4](runs/f4_layout.png)

Routed layout of run F4 (commit dc4a9ec, HIDDEN = 8), cells coloured by unit:
hit banks in the west third with the walker between the rows, the weight
memory north centre, the window table east with the seed logic beside it,
the network array across the middle, the reserved M7 bands shaded.

## Targets and results

**Release 1.0, SIGNOFF PASS.** Run R1 built commit c3c2688 from a clean
clone with an empty `build/` by `make signoff THREADS=8`, which ended
`SIGNOFF PASS oviedo_dss: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, levels` (no locked limits lay beside that clone) and passed every
own check. `signoff run --release` on the same build, with the locked limits
in reach, ended `SIGNOFF PASS oviedo_dss: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`. `signoff/pending` is empty. The design and flow
are those of commit dc4a9ec (run F4), whose figures R1 repeats to within
0.5 ps. The release record is `doc/release.rst`.

Every figure below is from run R1 at commit c3c2688, by the sign-off
command unless the last column names an own check or the bench.

| Target of the specification | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) with 5% OCV | 833.3 ps (1.2 GHz) | +7.3 ps `func`, +110.3 ps `shift` (TT +157.8, FF +227.1 `func`) | slack, corners | closed |
| Hold at SS and FF (TT too) | no violation | +4.0 ps SS, +5.6 ps TT, +1.8 ps FF, both modes | slack, corners | closed |
| Setup and hold uncertainty | 25 ps, 8 ps | applied in both modes | clocks, sdc | closed |
| Fabric clock, asynchronous | 300 MHz | 3.333 ns, every crossing synchronized | clocks, crossings | closed |
| Scan shift mode, full scan, clock gating | 100 MHz | 10 ns in `shift`; 16 chains shift on the routed netlist; 89 clock gates | slack; own check `make scanshift` | closed |
| Hit input and output delay | 290 ps | met, port registers within 23.0 ps of the mean at SS | constrained, slack | closed |
| Seed output delay | 420 ps | met | constrained, slack | closed |
| AHB input and output delay, fabric clock | 1.65 ns | met | constrained, slack | closed |
| Latency, candidate register to seed port | identical, at most 20 cycles | 14 for every word, RTL and routed netlist | bench, gatesim | closed |
| Throughput, sustained across events | one candidate per cycle | 1000 permille | bench (`workload`) | closed |
| Bit-exact against the reference model | every result | all bench runs pass on RTL, synthesized and routed netlists | bench, gatesim | closed |
| Hidden neurons | 6 to 10 | 8 (`runs/size.rst`) | size record | closed |
| SLVT share | at most 32% of cells | 18.7% | own check `make check` | closed |
| Starting utilization | 52% | 51.6% (57.0% final) | own check `make check` | closed |
| Outline | about 1.5:1, fixed at RTL freeze | core 183.06 x 121.77 um (1.503), die 185.76 x 124.47 um = 23,122 um2, goal at most 24,645 | goals, own check | closed |
| Static IR drop, 1.5 mW per 256x32 and 3 mW per 64x256 or 256x64 macro | at most 3% per rail | 2.45% VDD, 2.52% VSS (estimate) | ir | closed |
| Pin sides | hits west, seeds east, AHB and scan north | as specified | own check `make check` | closed |
| Routing layers | signal M1 to M7, a third of M7 reserved, power on M8 and M9 | as specified, bands free; supply pins on M9 in the database, on M8 and M9 in the abstract | routing, grid; own checks `make check`, `make check-views` | closed |
| Size | about 52,000 placed cells, eight SRAM macros | 62,009 cells without taps (65,184 with), eight macros | size, macros; own check | open: 19% above the plan |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss, worst slew 254 ps against 320 ps | electrical | closed |
| Clock slew at TT | at most 60 ps | 57.8 ps | clocks | closed |
| DRC, LVS, placement, routing | clean | pass, 0 router violations, no overflow; the DRC deck runs on 50 of 247 windows a run | drc, lvs, placement, routing | closed |
| Antennas | no violation | not applicable, the kit has no antenna rules | antenna | not applicable |
| Equivalence, crossings, structure | pass | pass | equiv, rtl, crossings, structure | closed |
| Coverage and mutants | the command's bars | pass, three survivors explained | coverage, mutants | closed |
| No control output unknown after reset | none | none | own check `make fourstate` | closed |
| Power on the sustained workload | recorded | 51.2 mW at TT, 41.9 mW of it the SRAMs (estimate, `runs/analyses.rst`) | power | closed |
| Hand-off views | GDS, abstract LEF, Liberty, netlist, SPEF, SDC | written; bands open, Liberty within 5 ps of flat timing in both modes at SS, TT and FF | own check `make check-views` | closed |

The run records are in `runs/` (`runs.rst` for the table of runs,
`closure.rst` for F4 with the flow's last slack against sign-off's for each
mode and corner, `f4_clocks.rst` for the clock trees, `f4_density.png` for
the placement density, `size.rst` for the choice of HIDDEN, `release.rst`
for R1).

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
    make signoff        # every view, the full signoff run and the own checks

The release run follows `make signoff` on the same build:

    signoff run signoff/oviedo_dss.toml --release -j 8 --out build/signoff/release

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

- The placed count, 62,009 cells without taps, stands 19% above the planned
  52,000. The size record names a delay target for ABC as the one further
  lever found, not taken.
- The locked die-area goal (24,645 um2) was set for the HIDDEN = 6 outline.
  The HIDDEN = 8 die is 23,122 um2, which the goal could now carry.
- The hand-off SDCs in `constraints/handoff/` repeat the mode SDCs split in
  two parts. `make views` refuses to write them unless each pair gives
  exactly the commands of its mode SDC, so a change must be made in both.
- The Liberty models carry only the late clock-to-output time, as
  `write_timing_model` writes them, so hold at the receivers of the outputs
  must be timed on the netlist and SPEF at the top (up to 180 ps optimistic
  at SS, on `hit_tready`).
- Three mutants survive, each explained in the verification notes. The SRAM
  timing views are typical only, so figures on paths through the macros and
  the power and IR figures are estimates.
- Margins are small: +7.3 ps of setup at SS, +1.8 ps of hold at FF, and the
  worst clock pin has 2.2 ps of slew margin at TT.
- The detailed router does not repeat itself exactly at 8 threads. R1 has
  7 vias more than F4, and its figures differ by up to 0.5 ps (hold at SS).
