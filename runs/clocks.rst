Clock trees, releases 1.0, 1.1 and 1.2.1
========================================

Release 1.0 built its tree from ``BUFx12f`` with ``BUFx16f`` roots. Release
1.1 builds it from ``BUFx10``, puts ``BUFx16f`` on the first three levels
below ``core_clk``, ``BUFx8`` at the leaves and ``BUFx2`` for the builder's
delay buffers in front of clock gates (``flow/scripts/cts.tcl``). The
figures below come from ``make clock-figures``
(``flow/scripts/clock_figures.tcl``, one session for each corner) on the
final database of each release with its extracted parasitics. Latency counts
from the clock port, midway between the early and the late arrival. Spread
is the maximum minus the minimum latency, and skew is
``report_clock_skew``'s, with derates and reconvergence pessimism. Times are
in ps.

Core registers (6,156 clock pins of ``core_clk``), release 1.0 (run F4) against
1.1 (run R2):

.. list-table::
   :header-rows: 1

   * - Corner
     - Release
     - Latency min / mean / max
     - Spread
     - Skew, setup
     - Clock-pin slew, worst
     - Clock network power, default activity (mW)
   * - SS
     - 1.0
     - 285.5 / 312.5 / 342.1
     - 56.6
     - 224.5
     - 60.7
     - 5.09
   * - SS
     - 1.1
     - 299.5 / 334.8 / 383.8
     - 84.2
     - 233.7
     - 53.1
     - 3.62
   * - TT
     - 1.0
     - 214.4 / 236.3 / 260.7
     - 46.3
     - 178.1
     - 57.8
     - 6.28
   * - TT
     - 1.1
     - 222.7 / 249.0 / 289.2
     - 66.5
     - 175.6
     - 46.8
     - 4.47
   * - FF
     - 1.0
     - 175.2 / 194.3 / 216.3
     - 41.1
     - 153.7
     - 57.4
     - 8.45
   * - FF
     - 1.1
     - 179.4 / 200.6 / 235.5
     - 56.1
     - 144.3
     - 44.7
     - 5.96

The clock-pin slew limit of 60 ps holds at TT: 46.8 ps in 1.1 against
57.8 ps in 1.0. The SRAM clock pins lie at a mean of 353.8 ps at SS in 1.1
(322.7 ps in 1.0), and ``fabric_clk``'s 108 registers at 94.4 ps (88.7 ps).
The power column is OpenSTA's clock group at each corner with the default
activity on every enable, a figure for comparing trees and not the
workload's. On the workload at TT, sign-off gives 2.63 mW for the
clock tree in 1.1 against 3.75 mW in 1.0 (``runs/analyses.rst``).

Tree cells, counted from the clock port down through buffers and clock gates:

.. list-table::
   :header-rows: 1

   * - Cell
     - 1.0
     - 1.1
   * - ``BUFx16f``
     - 509
     - 16
   * - ``BUFx12f``
     - 342
     - 0
   * - ``BUFx10``
     - 0
     - 180
   * - ``BUFx8``
     - 0
     - 589
   * - ``BUFx2`` (delays in front of clock gates)
     - 92
     - 139
   * - ``ICGx1``
     - 89
     - 96
   * - Total
     - 1,032
     - 1,020

Both trees are eleven cells deep at the most. In 1.1 the first three levels
hold the ``BUFx16f`` trunk and the builder's delay chain in front of the
ungated registers, the clock gates sit at levels 6 to 9, and the leaves at 9
to 11. ``flow/scripts/clock_figures.tcl`` writes the table by level.

The spread grew from 56 to 84 ps at SS. On the placement estimate the 1.1
tree spread 56 ps, like 1.0's, and the routed clock nets of the weaker
``BUFx8`` leaves and ``BUFx2`` delays move more with their real wires. The
latest registers are the weights of the neurons' gated trees. The skew that
matters for hold is absorbed by the scan reorder and by 1,240 hold buffers in
all. Two port registers lay more than 35 ps after the mean after routing, and
the ECO stage resized four buffers above them.

Worst setup paths at SS at the clock tree stage (``func``, after repair),
run R2::

    -8.3  u_features.feature_copy[3].copy_q[30] -> u_hidden.neuron[7].u_neuron.products[3][15]
    -2.8  u_extrap.extrap_shift[0] -> u_extrap.word_data[29]
    -1.3  u_extrap.extrap_shift[0] -> u_extrap.word_data[77]
    -1.2  u_extrap.extrap_shift[0] -> u_extrap.word_data[83]
    -0.5  u_extrap.extrap_shift[0] -> u_extrap.word_data[4]

None of them passes through an SRAM. The hit-bank read into
``u_enum.e_c_above``, 1.0's worst path, is not among them, since the SRAM
clocks stay as in 1.0 and no clock gate was put on them.


Release 1.2.1
-------------

Release 1.2.1's tree is balanced by the flow, not by the tree builder
(``flow/scripts/cts.tcl``, sections Builder's delay buffers and Balance).
``make clock-figures``'s script, run by hand on run R11's final database
and SPEF, gives these figures (6,380 clock pins of ``core_clk`` registers;
1.1: 6,156). Times in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Latency min / mean / max
     - Spread
     - Skew, setup
     - Clock-pin slew, worst
     - Clock network power, default activity (mW)
   * - SS
     - ``core_clk`` registers
     - 274.7 / 326.1 / 376.1
     - 101.3
     - 231.9
     - 54.9
     - 3.73
   * - TT
     - ``core_clk`` registers
     - 206.3 / 244.1 / 281.1
     - 74.8
     - 182.5
     - 49.2
     - 4.61
   * - FF
     - ``core_clk`` registers
     - 168.5 / 198.2 / 227.8
     - 59.4
     - 154.3
     - 47.8
     - 6.16
   * - SS
     - SRAMs (8)
     - 326.4 / 341.8 / 354.4
     - 28.0
     - -
     - 32.8
     - -
   * - SS
     - ``fabric_clk`` registers (108)
     - 83.4 / 90.5 / 94.6
     - 11.2
     - 42.1
     - 29.5
     - -

The tree holds 1,091 cells, eleven deep at the most (1.1: 1,020, eleven). The
clock-pin slew limit of 60 ps holds at TT (49.2 ps). Mean latency at SS is
29.2 ps below run R9's 355.3 ps, 8.7 ps below 1.1's 334.8 ps and 13.6 ps
above 1.0's 312.5 ps.

Balance
~~~~~~~

The builder balances each clock gate's subtree against the register tree by
its own delay estimate, with delay buffers in the gates' tree, in front of
gates and in a chain in front of the register tree. On this design it
over-pads. The same script with ``CLOCK_PARASITICS=placement``, on the tree
database of each flow before timing repair (``cts/tree.odb``), at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Builder's delay buffers (in the chain before the register tree)
     - Latest gated group, mean
     - Latency mean / spread
     - Tree cells
     - Clock network power, default activity (mW)
   * - Release 1.1's flow and netlist (``make cts`` at commit a4ef9ea)
     - 51 (6)
     - 362.8
     - 339.8 / 65.4
     - 1,042
     - 3.72
   * - The same flow on 1.2.1's netlist (runs R8 and R9)
     - 47 (7)
     - 401.6
     - 362.1 / 87.0
     - 1,067
     - 3.81
   * - 1.2.1's balance (run R11)
     - none
     - 347.8
     - 334.8 / 77.6
     - 1,091
     - 3.78

Behind the builder's delays, gates with a few registers each stood up to
401.6 ps, and the flow's former step then padded every gate that lay before
the ungated registers up to their mean, so the tree followed the builder's
chain rather than its latest gated subtree. On run R9's final database
(equal to R8's) that gave a mean of 355.3 ps at SS, with gates behind up to
six of the builder's delay buffers (the group table of ``make
clock-figures``).

The flow now takes the builder's delay buffers out (47 on this netlist) and
balances by its own measure, the slow corner's latency on the placement
estimate, up to the latest gated group. In run R11 the branch of the gates'
tree that drove 15 leaves over 165 um keeps the four leaves of the late
groups and puts the other 11 behind three buffers; the register tree gets a
chain of six ``BUFx10`` (335.9 ps against the latest gated group's 345.1 ps,
late arrivals); 48 ``BUFx2`` go before 24 leaves of the gates' tree and 124
before the 97 gates. Leaves whose driver lies more than 25 um from their
registers are split like leaves with slow pins (33 leaves, 73 buffers): in
run R10, which lacked that rule, one such leaf routed to 96.5 ps of
clock-pin slew at SS and 90.5 ps at TT, over the limit. The pads in front of
a leaf drive a ``BUFx10`` and come out slower than the 18 ps a step assumes,
so at the tree stage the smallest gates end up to 12 ps after the target,
and the register tree's chain moves in steps of 20 ps. Finer steps, and
faster subtrees below the largest gates, which now set the target, are the
levers left towards 1.0's latency.

Tree trials
-----------

The tree was chosen on release 1.0's placement, before hold repair, with
placement parasitics. Clock power is the clock group of OpenSTA's
``report_power`` at TT with the activity of sign-off's ``workload`` run on
release 1.0's netlist. The same estimate on 1.0's final database gave 3.81 mW
against sign-off's 3.75 mW. Latency is the mean over the core registers at
SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency mean (ps)
     - Spread (ps)
     - Setup WNS before repair (ps)
     - Clock power (mW)
   * - ``BUFx12f``, ``BUFx16f`` roots (1.0)
     - 310.0
     - 52.3
     - -35.6
     - 3.80
   * - ``BUFx12f``, clusters of 30 within 60 um
     - 302.8
     - 66.1
     - -43.1
     - 3.59
   * - ``BUFx10``, ``BUFx16f`` roots, a buffer every 80 um
     - 305.1
     - 64.7
     - -44.0
     - 3.44
   * - ``BUFx10`` throughout
     - 337.7
     - 71.2
     - -32.6
     - 3.09
   * - ``BUFx10`` throughout, a buffer every 80 um
     - 325.6
     - 73.0
     - -38.9
     - 2.95
   * - the same with ``BUFx16f`` on the first three levels
     - 314.7
     - 69.4
     -
     - 2.99
   * - ``BUFx8`` throughout
     - 358.9
     - 86.6
     -
     - 2.78

No tree lowered both latency and power by much. The strong buffers and
roots of 1.0 are what keeps the latency down, and they cost about 0.8 mW,
a tenth of the standard cells' power. Release 1.1 takes the low-power tree
and wins back part of the latency with ``BUFx16f`` on the trunk, which every
register shares.

On 1.1's own placement two more sources of clock power showed up. The
builder balances early clock gates with delay buffers of the tree's own
cell, and 31 of those drive only one to four gates. As ``BUFx2`` they gave
the same balance for 0.22 mW less, and the gated-branch step then needed 108
instead of 147 of its own ``BUFx2`` delays. The 595 leaf buffers, which drive
registers only, took 0.19 mW less as ``BUFx8``. Dropping the gated-branch
step altogether saved power but left 117.8 ps of skew at SS, port registers
58.7 ps from the mean against a bar of 41.7 ps, and 1,726 hold buffers at the
tree stage, so it stays.

Insertion delay
---------------

The plan asked for lower latency as well as lower clock power, and 1.1 has
the second but not the first: 334.8 ps at SS against 312.5 ps. The three
trees that kept 1.0's latency (``BUFx12f`` with clusters of 30, ``BUFx10``
with ``BUFx16f`` roots, and the chosen tree with its ``BUFx16f`` trunk on
1.0's placement) saved 0.2 to 0.8 mW of clock power, which left the
standard cells above 8.4 mW. The builder's delay buffers then set the
latency, six of them in front of the register tree, and not the subtrees
below the clock gates alone (section Release 1.2.1, Balance).
