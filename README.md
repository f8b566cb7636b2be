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

**SIGNOFF PASS** on run F4 (commit dc4a9ec, HIDDEN = 8): `SIGNOFF PASS
oviedo_dss: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record`. That run wrote `runs/signoff.csv` with `--record`; the run before it
gave the same figures and failed only `record`, against F1's figures at
HIDDEN = 6. `signoff/pending` is empty, and the own checks pass on the final
database and netlist. The database was built stage by stage in one checkout
with the make targets of that commit, not by a single `make signoff` from a
clean clone, which is still to be run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 1.2 GHz (833.3 ps) | +7.3 ps (`func`), +110.3 ps (`shift`) | F4, signoff |
| Hold, every mode and corner | no violation | +3.6 ps SS, +5.6 ps TT, +1.8 ps FF (both modes) | F4, signoff |
| Throughput, sustained workload | 1000 permille | 1000 | bench `workload`, F4 signoff |
| Latency, candidate register to port | identical, at most 20 cycles | 14 for every word | bench and gatesim, F4 signoff |
| Port budgets and skew at port registers | 290 / 420 / 1650 ps, within 41.7 ps of the mean | met; port registers within 23.0 ps at SS | F4, signoff and flow |
| Clock slew at TT | at most 60 ps | 57.8 ps | F4, signoff and `make clock-figures` |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss; worst slew 254 ps against 320 ps | F4, signoff |
| Static IR drop | at most 3% per rail | 2.45% VDD, 2.52% VSS (SRAM powers of the specification) | F4, signoff |
| SLVT share | at most 32% | 18.7% | F4, own check |
| Starting utilization, aspect | 52%, about 1.5:1 | 51.6%, core 183.06 x 121.77 um (aspect 1.503), die 185.76 x 124.47 um (23,122 um2); 57.0% final | F4, own check |
| Placed cells | about 52,000 | 62,009 without taps (65,184 with) | F4, own check |
| DRC, LVS, routing | clean | 0 router violations, no overflow; drc and lvs pass | F4, signoff |
| Equivalence, crossings, structure | pass | pass | F4, signoff |
| Power on the sustained workload | recorded | 51.2 mW at TT, 41.9 mW of it the SRAMs (estimates, see `runs/analyses.rst`) | F4, signoff |
| Scan shift through every chain, routed netlist | all 16 chains | pass | F4, own check |
| Reserved M7 bands free, supplies on M8/M9 | free | free; supply pins on M9 | F4, own check |
| Abstract LEF bands open, Liberty models against flat timing | pass | pass at SS, TT and FF in both modes | F4, own checks |

The run records are in `runs/` (`closure.rst` for F4, with the flow's last
slack against sign-off's for each mode and corner, `f4_clocks.rst` for the
clock trees, `f4_density.png` for the placement density, `size.rst` for the
choice of HIDDEN).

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
    make cts route eco finish   # clock tree, routing, ECO on extracted parasitics, final database and GDS
    make views          # abstract LEF, Liberty per mode and corner, netlist, SPEF, GDS, SDC
    make check-views    # abstract bands and Liberty against flat timing (check-views-broken: damaged copies)
    make pictures clock-figures   # layout and density pictures, clock-tree figures
    make signoff        # every view, the full signoff run and the own checks

Each stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count. Results go to `build/`, which can be a link to a
cache folder.

## Open items

- No single `make signoff` from a clean clone has been run at this commit.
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
  the power and IR figures are estimates. The worst clock pin has 2.2 ps of
  slew margin at TT.
