# OVIEDO-DSS

OVIEDO-DSS is one seeder slice of a level-1 track trigger. It takes the hits of
three downstream fibre stations over a 32-bit AXI4-Stream, stores each event in
six double-buffered SRAMs, enumerates hit triplets inside programmable slope
windows at one candidate per cycle, scores each triplet with a small INT8
network (6 inputs, 6 hidden ReLU neurons, one output) whose weights come from
an SRAM, and sends the kept seeds with search windows on four upstream strip
layers as 128-bit words, exactly 14 cycles after the candidate register. An
AHB-Lite port loads the weights and the window table and reads counters. It is
one flat block on ASAP7 at 1.2 GHz.

![Placement of run P6](runs/p6_placement.png)

Placement of run P6 (commit 9b1ac16): hit banks in the west third, the weight
memory north centre, the window table east, the reserved M7 bands hatched.

## Targets and results

The design is **not signed off**. The flow ends at placement in the runs
recorded so far, and no full `signoff` run has been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz (833.3 ps) | WNS +50.9 ps at SS, ideal clocks, at placement | P6, 9b1ac16 |
| Throughput, sustained workload | 1000 permille | 1000 | bench `workload`, 9b1ac16 |
| Latency, candidate register to port | identical, at most 20 cycles | 14 for every word (RTL) | bench, 9b1ac16 |
| SLVT share | at most 32% | 18.8% | P6 |
| Starting utilization | 52% | 51.6% (core 189.05 x 125.82 um, aspect 1.50) | P6 |
| Placed cells | about 52,000 | 71,730 with taps | P6 |
| Setup at SS with OCV, hold at SS and FF | no violation | setup at placement only; hold not judged yet | P6 |
| Static IR drop | at most 3% per rail | not run | |
| Constant latency on the routed netlist | shown | not run | |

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
floorplan and scan check (and the same check on a damaged copy, which must
fail), and `signoff --early` on the placed database. Single stages:

    make synth          # ORFS synthesis
    make floorplan      # floorplan, scan flip-flops, power grid
    make place          # placement and scan chains
    make check          # floorplan and scan targets on the placed database
    make fourstate      # no output unknown after reset (Icarus)

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

Open items stand in `signoff/pending`. The main ones: the clock tree, routing
and the final views are not in a recorded run yet, so every layout, timing
and deck check of `signoff` is open; the placed cell count is above the plan;
and three mutants survive, each explained in the verification notes.
