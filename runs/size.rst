Size record
===========

The plan expects about 52,000 placed cells, and the committed flow gives
68,772 synthesized cells at HIDDEN = 6. Runs P4 and P6 gave 57,019 at
HIDDEN = 8, fewer cells for two more neurons. We counted both sizes by cell
class and by unit, found where the difference comes from and chose HIDDEN
again.

Runs
----

HIDDEN = 8 was built from commit ac2b321 with only the HIDDEN default in
``oviedo_dss.sv`` changed, in a scratch checkout whose build directory lies
outside the repository::

    make place THREADS=4

HIDDEN = 6 is the synthesized netlist of ac2b321 and its placement with two
later edits, the scan-enable buffer tree (275 buffers) and ``scan_en`` held at
0 in the functional constraints. The HIDDEN = 8 placement has neither, so its
``scan_en`` paths are timed, but none of them is among its worst paths. The
counts are taken from the netlists::

    python3 flow/scripts/cell_breakdown.py build/oviedo_dss/synth/1_2_yosys.v --expand u_hidden
    python3 flow/scripts/cell_breakdown.py build/oviedo_dss/place/oviedo_dss.v --expand u_hidden

Areas are the LEF sizes. The eight SRAMs (4,365 um2) are left out of every
count below.

Cell classes
------------

.. list-table::
   :header-rows: 1

   * - Class
     - HIDDEN = 6, synthesized
     - HIDDEN = 6, placed
     - HIDDEN = 8, synthesized
     - HIDDEN = 8, placed
   * - Flip-flops
     - 5,496
     - 5,496
     - 6,264
     - 6,264
   * - Clock gates
     - 77
     - 77
     - 89
     - 89
   * - Buffers and inverters
     - 11,631
     - 11,409
     - 8,578
     - 7,986
   * - Tie cells
     - 2
     - 6
     - 2
     - 6
   * - Other logic
     - 51,558
     - 51,558
     - 42,078
     - 42,078
   * - Total without taps
     - 68,764
     - 68,546
     - 57,011
     - 56,423
   * - Tap cells
     -
     - 3,327
     -
     - 3,174
   * - Cell area without taps (um2)
     - 8,005.7
     - 8,387.8
     - 7,224.8
     - 7,635.7

Flip-flop area rises at placement because the scan swap turns DFFHQNx1 into
the larger SDFHx1. Synthesis's own buffers do not reach the placed netlist.
The timing-driven placement removes the 2,004 BUF cells that ABC leaves at
HIDDEN = 6 (2,267 at HIDDEN = 8) and inserts its own, and the placed netlists
hold 1,474 and 1,642 repair buffers. The inverters (9,627 and 6,311) are
mapped logic, so buffering is not where the count goes.

.. list-table:: Placed timing at SS
   :header-rows: 1

   * - HIDDEN
     - WNS (ps)
     - TNS (ns)
     - Worst path
   * - 6
     - +39.0
     - 0
     - ``u_features.fshift[0]`` to ``feature_copy[2].copy_q[28]``
   * - 8
     - -15.5
     - -0.034 (4 endpoints)
     - ``u_features.fshift[0]`` to ``feature_copy[3].copy_q[34]``

Units
-----

The flat netlist keeps unit names on flip-flops, clock gates and SRAMs only.
Every other cell is counted with the units whose flip-flops, clock gates,
SRAMs or output ports it feeds, and is shared equally where it feeds several.
The figures are rounded shares of the synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Unit
     - HIDDEN = 6, cells
     - HIDDEN = 6, um2
     - HIDDEN = 8, cells
     - HIDDEN = 8, um2
   * - ``u_features``
     - 12,501
     - 1,384.1
     - 8,411
     - 1,016.8
   * - ``u_extrap``
     - 10,761
     - 1,212.8
     - 6,386
     - 769.7
   * - ``u_hidden``, all neurons
     - 30,684
     - 3,429.8
     - 27,006
     - 3,330.8
   * - ``u_hidden``, one neuron
     - 5,045 to 5,165
     - 565 to 576
     - 3,318 to 3,460
     - 413 to 419
   * - ``u_hidden``, layer registers
     - 369
     - 62.4
     - 369
     - 62.3
   * - ``u_output``
     - 4,803
     - 561.4
     - 5,043
     - 622.6
   * - ``u_enum``
     - 3,070
     - 363.5
     - 2,897
     - 345.9
   * - ``u_csr``
     - 2,927
     - 411.9
     - 2,963
     - 412.5
   * - ``u_weights``
     - 1,837
     - 359.3
     - 2,126
     - 443.3
   * - ``u_ingest``
     - 491
     - 66.7
     - 495
     - 67.1
   * - ``u_ahb_bridge``
     - 484
     - 71.4
     - 484
     - 71.5
   * - ``u_seed``
     - 403
     - 56.0
     - 403
     - 56.0
   * - ``u_store``
     - 180
     - 13.1
     - 179
     - 13.0
   * - Port buffers, reset synchronizers, unloaded
     - 254
     - 13.2
     - 252
     - 13.0

The unloaded cells (57 and 56) are inverters that drive the kept ``copy_q``
nets of the feature register copies and nothing else.

Why HIDDEN = 8 maps smaller
---------------------------

The count moves with HIDDEN and not from run to run. The committed flow
gives exactly P4's 57,019 cells at HIDDEN = 8 and P6's 68,772 at HIDDEN = 6,
and the HIDDEN = 8 placement lands within 30 cells of P4's 59,576. The
synthesis settings were first committed after both runs (cfc06c8), so git
does not show what P4 used, but the identical count shows that it was
today's.

ORFS's area script runs ``map -B 0.9`` with no delay target. Yosys puts the
``-D 833`` from ``ABC_CLOCK_PERIOD_IN_PS`` only into its built-in scripts,
and a script file is sourced unchanged. ``map`` therefore takes its fastest
mapping of the deepest cone as the required time of every output. With
``YOSYS_FLAGS`` empty the ABC log shows it (the units are ABC's own, with
each cell delay scaled by its fanin count to the power 0.9)::

    HIDDEN = 6  Maximum level: Original = 37.  AreaFlow : Delay = 786.46  Area = 8945.2
    HIDDEN = 8  Maximum level: Original = 40.  AreaFlow : Delay = 974.78  Area = 8120.6

The deepest cone at HIDDEN = 8 is three levels deeper, probably the output
neuron's sum of eight products, and it leaves every other cone about 24%
more room. Area recovery then keeps XOR2 and MAJ cells where HIDDEN = 6
builds faster AOI21, OAI21 and NAND2 trees.

.. list-table:: Cell counts, all drive strengths, LVT and SLVT together
   :header-rows: 1

   * - Cell
     - HIDDEN = 6
     - HIDDEN = 8
   * - AOI21x1
     - 8,192
     - 1,737
   * - OAI21x1
     - 7,229
     - 634
   * - NAND2
     - 6,514
     - 2,183
   * - INVx1
     - 9,069
     - 6,082
   * - XOR2 and XNOR2
     - 7,864
     - 12,248
   * - MAJx2
     - 1,953
     - 3,149

A neuron therefore costs about 5,100 cells at HIDDEN = 6 and 3,400 at
HIDDEN = 8, and the feature unit and the extrapolation lose a third of their
cells as well.

Delay target
~~~~~~~~~~~~

A scratch build at HIDDEN = 6 ran the same script with ``map -B 0.9 -D 975``,
the required time that HIDDEN = 8 sets for itself. ORFS has no variable for
it, so the build pointed ``SCRIPTS_DIR`` at a directory of links to ORFS's
scripts in which ``abc_area.script`` alone was replaced. Its floorplan follows its own smaller cell area.

.. list-table::
   :header-rows: 1

   * - Build
     - Synthesized cells
     - Placed cells without taps
     - WNS at SS (ps)
     - TNS (ns)
   * - HIDDEN = 6, committed flow
     - 68,764
     - 68,546
     - +39.0
     - 0
   * - HIDDEN = 6, ``-D 975``
     - 47,996
     - 47,456
     - +29.3
     - 0
   * - HIDDEN = 8, committed flow
     - 57,011
     - 56,423
     - -15.5
     - -0.034

Conclusion
----------

With the committed flow HIDDEN = 8 places 56,423 cells, 8.5% above the
planned 52,000, against 68,546 (32% above) at HIDDEN = 6. Its WNS of
-15.5 ps is inside the 41.7 ps (5% of the 833.3 ps period) allowed, so HIDDEN
changes to 8, which is also the network size of the plan. The floorplan
derives the outline from the synthesized area at 52% and 1.5:1, on 0.27 um
rows and 0.054 um sites with a 1.35 um margin.

.. list-table::
   :header-rows: 1

   * - HIDDEN
     - Cells (um2)
     - SRAMs (um2)
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - 6
     - 8,006
     - 4,365
     - 189.054 x 125.82
     - 191.754 x 128.52
     - 24,644
   * - 8
     - 7,225
     - 4,365
     - 183.06 x 121.77
     - 185.76 x 124.47
     - 23,122

At HIDDEN = 8 the core is 22,291 um2 with an aspect of 1.503 and a starting
utilization of 51.6% (Yosys's area, SRAMs at their Liberty area). The
die-area goal moves from 24,645 to 23,122 um2 and is pending until a pass at
HIDDEN = 8 is signed off.

The HIDDEN = 8 count rests on the untargeted mapping. A delay target would
free the count from the deepest cone, and with the target of the scratch
build HIDDEN = 6 places 47,456 cells and meets timing, as near the plan as
HIDDEN = 8 is now. That target is a flow change that needs its own reason,
and it is not part of this decision.

Not checked
-----------

* HIDDEN = 8 went through placement and the floorplan check (117 checks
  pass, with four feature register copies) and no further. The clock tree,
  routing, hold and sign-off were not run.
* The reference model, the vectors and the testbench were not run for
  8 neurons, so the function at HIDDEN = 8 is unchecked.
* Run F1 gained about 6,200 cells after placement (clock tree, hold and
  repair buffers), so HIDDEN = 8 can be expected near 62,500 cells after
  routing. This is an estimate.
* The ``-D 975`` build went through placement only, and its outline was not
  derived again for the record.

Release 1.1
-----------

Release 1.1 keeps HIDDEN = 8 and the delay-driven script. Its final netlist
was counted with ``flow/scripts/cell_breakdown.py`` on run D1, a clean
rebuild of 1.1 whose committed views equal those of run R2 byte for byte,
so the counts are R2's. Taps and fillers are left out.

.. list-table:: Release 1.1 final netlist by class (run D1)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Flip-flops
     - 6,379
     - 2,316.8
   * - Clock gates
     - 96
     - 25.2
   * - Buffers and inverters
     - 10,484
     - 710.3
   * - Tie cells
     - 121
     - 5.3
   * - Other logic
     - 42,886
     - 4,981.8
   * - Standard cells
     - 59,966
     - 8,039.4

The 805 spare cells are among them: the 115 spare flip-flops and tie cells
count under the top level, and the 575 spare gates, whose outputs drive
nothing, under the unloaded cells (631 cells, 49.4 um2). Without the spares
59,161 cells remain, 2,848 fewer than release 1.0's 62,009, almost all of
them hold buffers that the reordered chains no longer need (4,375 in 1.0,
1,240 in 1.1, run record Hold study). The network array (``u_hidden``,
27,694 cells) is still 46% of the count, and the count stays 14% above the
planned 52,000.
