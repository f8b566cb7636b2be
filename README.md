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

![Routed layout of run F1](runs/f1_routed.png)

Routed layout of run F1 (commit 56ff281, RTL frozen at cfc06c8): hit banks in
the west third, the weight memory north centre, the window table east, the
reserved M7 bands hatched, M6 and M7 wiring in blue.

## Targets and results

The design is **not signed off**. The full `signoff` run on F1 ended
`SIGNOFF FAIL oviedo_dss (not signed off): 27 passed; failed: slack,
electrical`. The misses are listed in `signoff/pending`; the fixes are in the
flow and their run is recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.2 GHz (833.3 ps) | +2.4 ps (`func`), +100.7 ps (`shift`) | F1, signoff |
| Hold at SS and FF | no violation | SS -3.2 ps on one endpoint (`scan_in[9]`), FF +0.6 ps, TT +5.5 ps | F1, signoff |
| Throughput, sustained workload | 1000 permille | 1000 | bench `workload`, F1 signoff |
| Latency, candidate register to port | identical, at most 20 cycles | 14 for every word, on RTL and on the synthesized and routed netlists | bench and gatesim, F1 signoff |
| Port budgets and skew at port registers | 290 / 420 / 1650 ps, within 41.7 ps of the mean | met; port registers within 37.9 ps | F1, signoff |
| Clock slew at TT | at most 60 ps | 48.2 ps | F1, signoff |
| Slew, capacitance, fanout | Liberty and SDC limits | 27 pins over 320 ps (worst 326 ps); 12 scan ports unbuffered | F1, signoff |
| Static IR drop | at most 3% per rail | 2.39% VDD, 2.05% VSS (macro powers of the specification) | F1, signoff |
| SLVT share | at most 32% | 17.4% | F1, own check |
| Starting utilization, aspect | 52%, about 1.5:1 | 51.6%, core 189.05 x 125.82 um, die 191.75 x 128.52 um | F1, own check |
| Placed cells | about 52,000 | 74,588 without taps (77,912 with) | F1, signoff |
| DRC, LVS, routing | clean | 0 router violations; drc and lvs pass | F1, signoff |
| Equivalence, crossings, structure | pass | pass | F1, signoff |
| Power on the sustained workload | recorded | 51.3 mW at TT (41.9 mW of it the SRAM estimates) | F1, signoff |
| Scan shift through every chain, routed netlist | all 16 chains | pass | F1, own check |
| Reserved M7 bands free, supplies on M8/M9 | free | free; supply pins on M9 | F1, own check |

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
| `doc/` | Specification, interface, design review and integration notes |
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
    make cts route finish   # clock tree, routing, fill, final database and GDS
    make views          # abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC
    make signoff        # every view, the full signoff run and the own checks

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

Open items stand in `signoff/pending` with their figures, from run F3 (the
flow at the current commit): hold on the scan-in paths up to 11 ps short at
SS, and 31 slew pins up to 7 ps over. Run F3 fixed F1's unbuffered scan ports
and was checked for slack, electrical, clocks and routing only; the other
figures above are F1's. The placed cell count is above the plan, and three mutants
survive, each explained in the verification notes. The SRAM timing views are
typical only, so figures on paths through the macros are estimates.
