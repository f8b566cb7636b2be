Speed grade at 1.28 GHz, trials T0 to T5
========================================

The grade ``oviedo_dss_1280`` is release 1.2 at a 781.25 ps core clock. Its
synthesized netlist is 1.2's (57,606 cells, 11,544 um2 with the macros),
because the area script of synthesis ignores the clock period. Release 1.2
closed at +10.3 ps at 833.3 ps, so the grade starts about 42 ps short, and
every trial here stops at placement or at the clock tree to find out which
path classes implementation alone can close.

Classes
-------

The classes are those of the release 1.2 closure record, plus the neuron
sums, which came up in T0. ``make grade-classes`` reports the worst path
of each, at SS in ``func``, with ``flow/scripts/class_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - walker
     - hit bank reads into the walker's registers
   * - fshift
     - every path into the four feature copies
   * - products
     - feature copies into the hidden neurons' products
   * - sum
     - products into the neuron sums
   * - hit_tvalid
     - ``hit_tvalid`` into the ingest counters (port registers)
   * - seed_word
     - every path into the seed word register (``word_data``)
   * - clear
     - every path into the six counters, the clear's crossing included

Trial T0: release 1.2 at 781.25 ps
----------------------------------

T0 is 1.2's RTL, flow and netlist at the grade's period, built in a scratch
checkout of commit a9c8bb7 with only the period changed (``make place``,
4 threads). Four classes missed, and two more lay under the gate:

.. code-block:: text

   walker     -27.2  u_store.u_bank1_st2.u_macro/rd_out[9] -> u_enum.e_c_above
   fshift      -3.6  u_features.fshift[0] -> u_features.feature_copy[3].copy_q[41]
   sum         -4.3  u_hidden.neuron[3].u_neuron.products[0][4] -> ...sum[10]
   seed_word   +4.1  u_extrap.extrap_shift[0] -> u_extrap.word_data[73]

Each has its cause in the path and a neighbour with slack:

* The walker's path is the SRAM's 239.8 ps read and 20 cells of compare
  logic (520 ps). The compare is already a carry-save sum into one adder,
  and both operands come from SRAM reads, so no part of it can move into the
  stage before. The SRAM inputs, though, had over 250 ps of setup slack.
* ``fshift`` and ``extrap_shift`` are per-event shift amounts. Each bit
  drives the shifters of all lanes through a buffer tree of three levels,
  which took 236 ps in ``fshift[0]`` and 165 ps in ``extrap_shift[0]``
  before the first logic cell. Their loads from the settings had over 400 ps
  of slack.
* The sums' path is the products' clock-to-output (148 ps at 19 fF) and the
  carry-save chain with its adder. The requantization behind the sums had
  91 ps left.

The fix is a planned clock arrival for each: the hit bank SRAMs 60 ps early,
the two shift registers 40 ps early, and the neuron sums 30 ps late
(``grade/arrivals.tcl``). Placement sees them as pin latencies on the ideal
clock, so the timing-driven placer works to the same budgets that the tree
is then built to.

Trial T1: planned arrivals at placement
---------------------------------------

T1 is ``make grade-place grade-classes`` at commit 8f75e2c. Every class met
the gate of +19 ps:

.. list-table:: Worst setup at SS by class, placement (ps)
   :header-rows: 1

   * - Class
     - T0
     - T1
   * - walker
     - -27.2
     - +22.4
   * - fshift
     - -3.6
     - +25.0
   * - products
     - +47.8
     - +35.3
   * - sum
     - -4.3
     - +41.9
   * - hit_tvalid
     - +40.4
     - +36.3
   * - seed_word
     - +4.1
     - +34.1
   * - clear
     - +99.4
     - +96.9
   * - Placed cells without taps
     - 58,600
     - 58,031
   * - SLVT share
     - 19.6%
     - 19.8%
   * - Hold buffers
     - 0
     - 0

The placement (``t1_grade_placement.png``, written by ``make
grade-picture``) keeps 1.2's floorplan: the hit banks in the west third,
the weight memory north centre, the window table east.

The paths that pay for the arrivals kept their room in T1: the SRAM inputs
+228.0 ps, the loads of ``fshift`` and ``extrap_shift`` +490.2 and
+396.2 ps, the seed word into the seed register +598.2 ps. The worst crossing
(into ``u_csr.resp_rdata`` under the one-period bound) read +66.7 ps.

Trial T2: the planned arrivals on the built tree
------------------------------------------------

T2 builds the clock tree on T1's placed database in a scratch checkout, with
the tree stage's scripts pointed at the grade's build and SDCs and a hook
that sets the arrivals on the built tree. An early group moves the pin that
feeds it up the tree one buffer level at a time, until its sinks arrive at
least the planned amount ahead of the ungated registers' mean; a late group
gets BUFx2 cells in front of its clock gate, as the gated branches of 1.1
already do.

.. code-block:: text

   Planned arrival u_store_u_bank0_st0_u_macro    -66.7 ps against -60.0 ps, 2 levels up, 0 delays
   Planned arrival u_store_u_bank1_st0_u_macro    -77.8 ps against -60.0 ps, 3 levels up, 0 delays
   Planned arrival u_features_u_shift_gate_u_icg  -53.5 ps against -40.0 ps, 2 levels up, 0 delays
   Planned arrival u_extrap_u_extrap_gate_u_icg   -40.3 ps against -40.0 ps, 2 levels up, 1 delays
   Planned arrival sum_gate_3                     +30.1 ps against +30.0 ps, 2 delays

The tree reaches every planned arrival, overshooting by up to 18 ps where a
whole level is the smallest step (the north hit banks).

The tree stage then repaired ``func`` as in 1.1 (``cts_func.tcl``). Before
repair it found 17 setup endpoints, the worst at -87.3 ps on the enable of
``u_csr.u_settings1_gate``, and repair ended at +0.15 ps with 10 cells
resized and 20 buffers. Hold repair took 591 buffers. Release 1.2's tree
stage, for comparison, found 124 endpoints at -41.6 ps and 1,010 hold
buffers in the same session. The classes on the repaired tree, at SS with
propagated clocks and placement parasitics:

.. list-table:: Worst setup at SS by class, tree stage after repair (ps)
   :header-rows: 1

   * - Class
     - T2
   * - walker
     - +59.6
   * - fshift
     - +16.0
   * - products
     - -2.3
   * - sum
     - +17.1
   * - hit_tvalid
     - +43.0
   * - seed_word
     - -2.1
   * - clear
     - +84.5
   * - Cells without taps
     - 59,868
   * - SLVT share
     - 19.2%

Two causes stand out in the clock paths:

* The feature copies arrive 75 ps after the products that they feed
  (382.6 ps against 307.4 ps). The copies share ``r3_clk`` with the other
  R3 registers, whose mean arrives early, so the balancing of 1.1 puts two
  BUFx2 in front of the R3 gate, and the copies hang on a far leaf (73 ps)
  of its subtree. Nothing planned the copies' arrival.
* A planned offset is measured at the mean of the early and late arrival,
  while a setup path sees the launch late and the capture early. On the
  divergent branches 5% OCV takes back about a third of it:
  ``extrap_shift`` was planned 40 ps early and launched only 16 ps before
  the ungated mean, and the seed word register, behind three balancing
  delays, was captured 23 ps early.

Trial T3 therefore plans the copies no later than the ungated registers,
the products 15 ps and the sums 45 ps late, the two shift registers 60 ps
early and the seed word 10 ps late, on T1's placement.

Trial T3: the copies, products and seed word planned as well
------------------------------------------------------------

T3 is T2 with the plan of ``grade/tree_arrivals.tcl`` as committed, which
``make grade-cts`` runs (the tree stage's scripts take the grade's build
folder and SDCs, and ``cts.tcl`` sources the plan before the chains are
reordered):

.. code-block:: text

   Planned arrival u_features_u_shift_gate_u_icg  -63.6 ps against -60.0 ps, 3 levels up, 1 delays
   Planned arrival u_extrap_u_extrap_gate_u_icg   -60.5 ps against -60.0 ps, 2 levels up, 0 delays
   Planned arrival u_features_u_r3_gate_u_icg      -0.3 ps against  +0.0 ps, 2 levels up, 1 delays
   Planned arrival u_extrap_u_r13_gate_u_icg       +1.4 ps against +10.0 ps, 0 delays
   Planned arrival product_gate_3                  +9.6 ps against +15.0 ps, 1 delays
   Planned arrival sum_gate_3                     +47.5 ps against +45.0 ps, 3 delays

Before repair the tree stage found 6 setup endpoints (-87.3 ps, again the
settings gate's enable, which repair closes with sizing), and repair ended
at +2.9 ps. Hold repair took 460 buffers.

.. list-table:: Worst setup at SS by class, tree stage after repair (ps)
   :header-rows: 1

   * - Class
     - T2
     - T3
   * - walker
     - +59.6
     - +59.6
   * - fshift
     - +16.0
     - +8.3
   * - products
     - -2.3
     - +22.7
   * - sum
     - +17.1
     - +12.7
   * - hit_tvalid
     - +43.0
     - +34.6
   * - seed_word
     - -2.1
     - +20.4
   * - clear
     - +84.5
     - +84.5
   * - Worst of all paths
     - -2.3 (products)
     - +3.4 (``neuron[4].weights[11]`` into its products)
   * - Cells without taps
     - 59,868
     - 59,909
   * - SLVT share
     - 19.2%
     - 19.2%
   * - Hold buffers, ``func`` repair
     - 591
     - 460

``make grade-cts`` at commit d073bc2 rebuilt T1's placement and repeated
T3's tree and classes exactly, then repaired the ``shift`` mode with 75
more hold buffers, after which every class read the same.

Every class is met on the repaired tree, and the worst path of the block,
+3.4 ps, is better than release 1.1's +0.4 ps at the same stage and 833.3 ps,
from which 1.1 reached +10.3 ps at sign-off. The feature chain stays the
tightest: the copies now arrive on time, which took 8 ps from ``fshift``.
T3 used T1's placement, whose planned arrivals are still T1's; the next
placement should take T3's plan.

Trial T4: global route
----------------------

T4 ran the global-route part of 1.1's route stage (global route, repair of
``func`` on its parasitics, incremental global route) on the tree of
``make grade-cts``, in a scratch checkout whose route script read the
grade's database and SDC. Global route had no overflow on any layer
(18.4% of the resources used, 383,021 um of wire). Repair found 100 setup
endpoints, resized 34 cells and added 67 buffers, and added 51 hold
buffers. The stage report and the classes on global-route parasitics:

.. code-block:: text

   func SS   setup WNS     -0.5 ps  hold WNS     10.6 ps
   func TT   setup WNS    137.4 ps  hold WNS      7.5 ps
   func FF   setup WNS    213.7 ps  hold WNS      5.1 ps
   tns max -0.9

.. list-table:: Worst setup at SS by class, global route after repair (ps)
   :header-rows: 1

   * - Class
     - T4
   * - walker
     - +32.7
   * - fshift
     - -0.5
   * - products
     - +0.9
   * - sum
     - +2.0
   * - hit_tvalid
     - +2.5
   * - seed_word
     - +3.4
   * - clear
     - +51.3
   * - Cells without taps
     - 60,127

Release 1.2's build of R5 read -2.5 ps at SS and -0.4 ps of hold at FF at
the same point, at 833.3 ps, and reached +10.3 ps at sign-off. The grade
meets the gate for detailed routing: no overflow, and setup within a few ps
of zero. Every class but the walker now lies within 4 ps of zero, so the
margin that the detailed route and the ECO stage leave is the open
question.

Trial T5: detailed route and the ECO stage
------------------------------------------

T5 went on from T4 in the same scratch checkout with 1.1's route, ECO and
finish scripts pointed at the grade. Detailed routing ended with no
violation. On the extracted parasitics the route stage read:

.. code-block:: text

   func SS   setup WNS     -3.2 ps  hold WNS    -24.4 ps
   func TT   setup WNS    148.9 ps  hold WNS    -14.3 ps
   func FF   setup WNS    209.7 ps  hold WNS     -9.8 ps

against +0.8 ps of setup and -0.8 / -10.3 ps of hold at SS / FF for 1.1 in
R5 at the same point, which the ECO stage then took to +10.3 ps and
+2.9 ps. The worst hold paths of the grade run from ``scan_in`` ports into
the functional registers' scan inputs, which the ECO stage repairs in 1.1.

The ECO stage stopped in its first setup repair, with 9 endpoints at
-3.2 ps::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2041/Y'
      and net 'net2041' at grid (72675, 82935): found route to 1 pins, expected 6

``net2041`` is a buffered net of placement that the incremental global
route did not rebuild to all of its pins. 1.1's ECO stage, which runs the
same commands, has not met this. A second try with ``-skip_buffering`` on
that repair stopped at the same net, so the tree is built by another move
as well. Its cause was not found in this session,
so T5 has no final database, and the margin after the ECO stage is not
known.

Not run
-------

* No trial got past the ECO stage, so hold on extracted parasitics was
  never repaired, and sign-off was not run. The grade's final margin is
  unknown. T2 and T3 repaired ``func`` alone;
  ``make grade-cts`` adds the ``shift`` repair.
* Power and IR drop of the grade were not measured.
* The class report times SS with one corner loaded at placement and on
  the tree, where it reads about 3 ps below the tree stage's own repair.
  T4's ran inside the route session, with all three corners loaded.
* The plan's pull-up of a feed pin moves it a whole buffer level at a
  time, so the north hit banks arrive 18 ps earlier than planned. Hold on
  their read paths was repaired in the tree stage with the rest.
