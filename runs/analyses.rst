Analyses
========

These analyses back the targets of the README and the integration notes.
Each figure names the run it comes from. Run F4 is the full sign-off at
HIDDEN = 8; figures of run F1 (HIDDEN = 6) are kept beside them where they
compare.

Latency
-------

Every seed and trailer word carries the stamp of its candidate, and the
testbench fails on any word that reaches the port at a counter value other
than the stamp plus 14 (specification, Latency). A passing run therefore
shows the constant latency on every word it checks.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Words
     - Latency (cycles)
   * - RTL, HIDDEN = 8
     - sign-off function checks on the HIDDEN = 8 RTL, all nine bench runs
     - 8,997 in ``workload`` alone
     - 14 for every word (``bench_min_latency_cycles`` and
       ``bench_max_latency_cycles`` both 14)
   * - Synthesized and routed netlists, HIDDEN = 8
     - F4, ``gatesim`` (18 of 18 items): all nine runs on each netlist
     - every word of every run
     - 14 for every word

Power
-----

Sign-off computes power at the typical corner (TT, 0.7 V, 25 C) on the final
netlist with extracted parasitics, from the activity of the testbench's
``workload`` run (back-to-back events with open windows, one candidate per
cycle). Run F4 gives 51.2 mW, of which 41.9 mW goes to the eight SRAMs
(F1: 51.3 and 41.9 mW). The rest, 9.3 mW, is the standard cells: 3.7 mW
of clock tree, 3.1 mW of registers and 2.4 mW of logic by sign-off's split,
each with its own leakage. Leakage over the whole block is 1.3 mW, of which
1.03 mW is the SRAM views' and 0.23 mW the standard cells', so it is not
added to the groups a second time. An earlier version of this paragraph did
add it, and its parts summed to 52.4 mW.

The SRAM share has two parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Source
     - Each macro
     - Eight macros
   * - Clock pin
     - fakeram Liberty, 1.345 pJ for each rising and each falling clock
       edge, at 1.2 GHz
     - 3.228 mW
     - 25.83 mW
   * - Leakage
     - fakeram Liberty, 128.9 uW
     - 0.129 mW
     - 1.03 mW
   * - Fixed macro power
     - sign-off limits, 1.5 mW for each ``fakeram7_256x32``, 3 mW for
       ``fakeram7_64x256`` and ``fakeram_256x64``
     - 1.5 or 3 mW
     - 15.0 mW
   * - Total
     -
     -
     - 41.9 mW

The Liberty part comes out the same with no data activity at all: a
read-only OpenSTA session on the HIDDEN = 8 placement, with the TT libraries
and every input held, gives 3.357 mW for each of the eight macros. All three
fakeram views carry the same clock energy and leakage whatever their size,
and the SRAM clocks are not gated, so this part says nothing about the real
memories. The views also give 0.013 pJ for each transition on an address,
data or enable pin, which adds little on this workload. The fixed powers of the
requirements (15 mW for the eight) are the only SRAM figures with a basis.
Sign-off adds them to the Liberty part rather than using them in its place,
so both the total power and the IR drop below are estimates on the high
side, by about 27 mW.

IR drop
-------

The static drop is computed at the power above, with each rail fed at its
M9 pin stripes. The limit is 3% of 0.7 V (21 mV) per rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Run
   * - ``VDD``
     - 2.45% (17.1 mV)
     - F4, estimate
   * - ``VSS``
     - 2.52% (17.6 mV)
     - F4, estimate

Both rest on the SRAM powers above and are estimates.

Cells and outline
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - HIDDEN = 8, placed
     - F4, final
     - F1 (HIDDEN = 6), routed
   * - SLVT share of cells
     - at most 32%
     - 20.4% (11,528 of 56,619)
     - 18.7% (11,589 of 62,009)
     - 17.4% (of 74,588)
   * - Starting utilization
     - 52%
     - 51.6%
     - 51.6%
     - 51.6%
   * - Utilization with every placed cell
     -
     - 54.3%
     - 57.0%
     - 56.6%
   * - Core
     -
     - 183.06 x 121.77 um
     - 183.06 x 121.77 um
     - 189.05 x 125.82 um
   * - Aspect ratio
     - about 1.5
     - 1.503
     - 1.503
     - 1.503

The starting utilization is the synthesized area of cells and macros over
the core, as the floorplan and its check compute it. The other figures come
from the floorplan check, which leaves fill cells out and counts the tap
cells. The F4 figures are from that check on the final database, and the routing
check on the final DEF finds the 12 reserved M7 bands free of block wiring and of V6 and
V7 vias.

Release 1.1
-----------

Run R2 signed off release 1.1 with the same latency (14 cycles) and
throughput (1000 permille) as 1.0, on the same die. Power at TT on the
``workload`` run, by sign-off's power check with the SRAM figures of the
specification:

.. list-table:: Power and IR drop, release 1.0 (R1) against 1.1 (R2)
   :header-rows: 1

   * - Figure
     - 1.0 (R1)
     - 1.1 (R2)
   * - Standard cells
     - 9.30 mW
     - 7.71 mW
   * - of it clock tree, registers, logic
     - 3.75, 3.14, 2.41 mW
     - 2.63, 2.74, 2.34 mW
   * - SRAMs (estimate)
     - 41.89 mW
     - 41.89 mW
   * - Total (estimate)
     - 51.19 mW
     - 49.60 mW
   * - IR drop VDD / VSS (estimate)
     - 2.45% / 2.52%
     - 2.43% / 2.50%

The standard cells save 1.59 mW, of which the clock tree gives 1.12 mW (the
weaker buffers and the seven new clock gates) and the registers 0.40 mW
(the counters and the seed register clocked only when they change). The
SRAMs still carry 84% of the total, so the IR drop barely moves. Both
figures rest on the fakeram views and are estimates.
