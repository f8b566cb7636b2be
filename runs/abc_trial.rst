ABC delay target, runs A0 to A3
===============================

The synthesis flow maps with ORFS's area script (``ABC_AREA = 1``), which
runs ``map -B 0.9`` with no delay target. Yosys puts the ``-D 833`` from
``ABC_CLOCK_PERIOD_IN_PS`` only into its built-in scripts and sources a script
file unchanged, so ``-D 833`` on the ``abc`` command line has no effect. The
mapper then takes its fastest mapping of the deepest cone as the required
time of every output, and area recovery fills every other cone up to it. A
target above that delay gives every cone more room and fewer cells. We tried
three targets through placement and kept the rule that a target is taken
only if the placed WNS at SS in ``func`` stays at or above release 1.0's.

Runs
----

Each run is a scratch checkout of release 1.0 with its own build directory
outside the repository, built with::

    make place THREADS=4

ORFS has no variable for the target, so ``flow/config.mk`` pointed
``SCRIPTS_DIR`` at a directory of links to ORFS's scripts in which
``abc_area.script`` alone was replaced. The replacement differs from ORFS's
in one line (``map -B 0.9 -v -D 1050`` for A2). The ``-v`` only prints the
mapper's delay and area. A0 used the same replacement without ``-D`` and gave
a netlist identical to release 1.0's apart from source paths.
``YOSYS_FLAGS`` was empty in every run so that the ABC log is kept.

A0 is the reference. Its placement repeats release 1.0's exactly (WNS
+18.97 ps, 59,802 cells in the placement summary), so the flow is
deterministic at a fixed netlist.

Deepest cone
------------

A0's ABC log confirms the required time of 975 in ABC's units (the derived
gate delays at 20 ps slew and gain 250, each scaled by its fanin count to the
power 0.9)::

    ABC: Maximum level: Original = 40. Reduced due to choices = 34.
    ABC: AreaFlow : Delay =   974.78  Flow =      1734.2  Area =      8120.6  46.8 %
    ABC: Area     : Delay =   974.78  Flow =         0.0  Area =      5194.6  65.9 %
    ABC: Output  ys__n64254    : Delay = (974.78, 974.78)  POS
    ABC: Output  ys__n3464     : Delay = (974.66, 974.66)  POS

The five latest outputs are all within 0.6 of the limit, so area recovery
has already used up the room in many cones. The targets were set 3.6%, 7.7%
and 18% above 974.78 (1,010, 1,050 and 1,150). Every trial's mapping ends
exactly at its target, for example A2::

    ABC: Area     : Delay =  1050.00  Flow =         0.0  Area =      5036.7  67.0 %

The ``stime`` line that follows the mapping reads 3,371.88 ps in all four
runs. It is the delay before ``buffer`` with the feature bits still
unbuffered, not a figure of the mapping.

Results
-------

Cells are standard cells from ``cell_breakdown.py``, without taps and
without the eight SRAMs. WNS and TNS are from the placement summary (SS,
``func``, 5% OCV, ideal clocks). The SLVT share is the floorplan check's.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - ABC area
     - Synthesized cells
     - Placed cells
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - A0
     - none (974.78)
     - 5,194.6
     - 57,011
     - 56,619
     - 185.760 x 124.470
     - +18.97
     - 0
     - 20.4%
   * - A1
     - 1,010
     - 5,114.6
     - 55,998
     - 55,544
     - 184.842 x 124.200
     - -31.30
     - -116.0
     - 20.2%
   * - A2
     - 1,050
     - 5,036.7
     - 55,076
     - 54,639
     - 184.410 x 123.660
     - +13.20
     - 0
     - 18.1%
   * - A3
     - 1,150
     - 4,906.1
     - 53,482
     - 53,076
     - 183.330 x 122.850
     - +2.09
     - 0
     - 16.0%

The cells saved are all combinational. Flip-flops (6,264) and clock gates
(89) do not change.

.. list-table::
   :header-rows: 1

   * - Placed class
     - A0
     - A1
     - A2
     - A3
   * - Buffers and inverters
     - 8,182
     - 7,761
     - 7,605
     - 7,486
   * - Other logic
     - 42,078
     - 41,424
     - 40,675
     - 39,231

The floorplan derives the outline from the synthesized area, so the die
shrinks with the count, by 0.7%, 1.4% and 2.6% in area (23,122 um2 in A0).
The floorplan check passes all 125 checks on every run, with a starting
utilization of 51.6%.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst five endpoints (slack in ps)
     - Endpoints under 30 ps
   * - A0
     - ``e_c_above`` +19.0, ``e_a_above`` +19.7, three feature copies +21.3 to +25.8
     - 19
   * - A1
     - five feature copy bits from ``fshift[0]``, -31.3 to -11.5
     - 10 (7 negative)
   * - A2
     - feature copy +13.2, ``e_c_above`` +13.5, ``e_a_above`` +18.5, feature copy +19.4, ``r2_scaled`` +22.8
     - 23
   * - A3
     - ``e_c_above`` +2.1, four seed word bits from ``extrap_shift[0]`` +5.9 to +7.6
     - 54

In A3 the walker's window compare from the hit banks is 16.9 ps worse than in
A0, and the window requantization shift comes up among the worst paths. Both
are paths that the looser mapping lengthened, as expected.

A1 fails for a different reason. Its worst path ends in a copy of the feature
register. One OA21x2 near the south edge drives ``features_d[47]``, the D net
that the four copies share, and the copies and their buffers lie up to 85 um
to the north of it::

     3   30.8  200.1   90.7  704.1 ^ _101360_/Y (OA21x2_ASAP7_75t_L)
     2    5.1   32.7   99.3  803.4 ^ place1395/Y (BUFx3_ASAP7_75t_L)
                             -31.3   slack (VIOLATED)

Placement repairs slew but not timing, so this wire stays as placed. The
placed WNS therefore moves by tens of picoseconds with small changes of the
netlist, and it is not monotonic in the target (+18.97, -31.30, +13.20, +2.09). A
difference of a few picoseconds between two runs says little about the
target itself.

Verdict
-------

No target is taken. Every trial ends below release 1.0's placed WNS of
+18.97 ps, so ``flow/config.mk`` stays as it is. A2 would save 1,935
synthesized and 1,980 placed cells (3.5%) and 1.4% of the die for 5.8 ps of
placed margin. A3 saves 6.3% of the placed cells and leaves 2.1 ps.

Not checked
-----------

* None of the trials went past placement. The clock tree, routing, hold,
  the ``shift`` mode, the FF corner and sign-off were not run, so the final
  margin of a trial against release 1.0's +7.3 ps is unknown.
* The testbench and the equivalence check were not run on the trial
  netlists.
* Each target was placed once. The spread of the placed WNS at a fixed
  target with other seeds or netlist changes was not measured.
* A target below 974.78 was not run.
