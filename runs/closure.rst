Closure, run F4
===============

Run F4 is the first full pass at HIDDEN = 8 (see the size record), built
stage by stage with the make targets of commit dc4a9ec in one checkout and
signed off with ``signoff run``. It starts from run F3, which ended
``SIGNOFF FAIL`` on slack and electrical, and takes each class of miss to
its cause. No target, limit or margin was changed.

Result
------

The first full sign-off of F4 ended::

    SIGNOFF FAIL oviedo_dss (not signed off): 27 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels

and both failures read ``nothing fails under the pending row ... remove the
row``: hold and slew were met, and only F3's rows in ``signoff/pending``
remained. With the rows removed, the second run ended::

    SIGNOFF FAIL oviedo_dss (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels

``record`` compares the main figures with ``runs/signoff.csv``, which held
F1's figures at HIDDEN = 6 (for example ``synth_cells: 57011, recorded as
68764``). A third run with ``--record`` rewrites that file from F4:

    SIGNOFF PASS oviedo_dss: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

``record`` is not compared in a run that writes it, so the next run without
``--record`` compares against these figures.

A single ``make signoff`` from a clean clone of commit c3c2688 (run R1,
recorded in ``release.rst``) later rebuilt every stage and ended
``SIGNOFF PASS`` again, with every own check passing. Its figures are F4's
to within 0.5 ps.

The own checks pass on the final database and netlist: the scan shift
through all 16 chains, the floorplan and scan targets (starting utilization
51.6%, final 57.0%, SLVT 18.7% of 62,009 cells), the reserved M7 bands and
supply pins, the four-state reset check, and the abstract and Liberty checks
of the hand-off views in both modes at every corner, each with its damaged
copy failing. Power on the sustained workload is 51.2 mW at TT, 41.9 mW of
it the SRAM estimates, and the static IR drop is 2.45% on VDD and 2.52% on
VSS.

.. list-table:: Violations by class, sign-off's own counts
   :header-rows: 1

   * - Class
     - F1 (HIDDEN = 6)
     - F3 (HIDDEN = 6)
     - F4
   * - Setup, every mode and corner
     - 0 (worst +2.4 ps, ``func`` SS)
     - 0 (worst +8.3 ps)
     - 0 (worst +7.3 ps, ``func`` SS)
   * - Hold, every mode and corner
     - 1 endpoint (-3.2 ps, ``func`` SS)
     - up to 4 endpoints (-11.0 ps SS, -4.2 TT, -2.9 FF)
     - 0 (worst +1.8 ps, FF, both modes)
   * - Slew over 320 ps
     - 27 pins (worst 326 ps)
     - 31 pins (worst 327 ps)
     - 0 (worst 254 ps)
   * - Unbuffered switching ports
     - 12 (scan ports)
     - 0
     - 0

Timing in the flow and at sign-off
----------------------------------

The flow used to repair ``func.sdc`` alone with ``scan_en`` left free under
the 833 ps clock, at SS and FF. Its last timing read -40 ps, all of it on
``scan_en`` paths that sign-off never times, while it missed the shift-mode
and TT hold paths that sign-off does time.

Every stage from the clock tree on now loads SS, TT and FF, and each mode is
timed and repaired in a session of its own. The installed OpenROAD offers
``define_scene`` and ``set_mode``, but its OpenSTA puts the commands of a
second ``read_sdc -mode`` into whichever mode was read last, and a mode whose
SDC is read before its scenes exist gets no tree-based port budgets
(``at_mean_arrival`` falls back to ideal clocks). In a trial this sent 30 hold
buffers onto each hit input. So the modes are repaired in turn:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``func``
     - ``shift``
   * - Clock tree (placement parasitics)
     - repaired, then timed again after the shift repair
     - repaired (217 hold buffers)
   * - Global route
     - repaired
     - not timed
   * - Routed (extracted)
     - timed
     - timed
   * - ECO (extracted, incremental routing)
     - repaired, then timed again after the shift round
     - repaired

The shift round can only add hold buffers, and the ``func`` timing after it
is the flow's last word for that mode. Flow and sign-off on the final
database:

.. list-table:: Worst slack in ps, flow (ECO stage, last session of each
   mode) against sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - ``func`` SS
     - +7.3
     - +7.3
     - +3.4
     - +3.6
   * - ``func`` TT
     - +157.8
     - +157.8
     - +6.2
     - +5.6
   * - ``func`` FF
     - +230.0
     - +227.1
     - +3.0
     - +1.8
   * - ``shift`` SS
     - +110.3
     - +110.3
     - +3.4
     - +3.6
   * - ``shift`` TT
     - +326.5
     - +326.5
     - +6.2
     - +5.6
   * - ``shift`` FF
     - +445.6
     - +445.6
     - +3.0
     - +1.8

Setup agrees to 0.1 ps except at FF (2.9 ps), and hold to 1.2 ps. The
worst hold endpoints of the two modes are the same functional paths, which
the shift mode times again at its own period.

Hold margins follow from this. The tree stage used 10 ps at first and took
5,969 hold buffers against 59.9 ps of skew, so it and global route now use
5 ps. The ECO stage reads the same extraction at every corner as sign-off
does and uses 3 ps. F3's -11 ps came from paths the flow did not time at
all, not from a correlation gap.

Scan enable
-----------

Both SDCs held ``scan_en`` by case analysis, so no mode timed it. The shift
mode now times it as what it is, an input launched on the tester's shift
clock that must settle at every SE pin and clock-gate enable within the
10 ns shift cycle, under the 40% port budget. It is timed against both
clocks, since the fabric chain's flip-flops and gates are its loads too, and
the crossing bound of that mode now starts at the registers. The functional
mode holds it low.

Its distribution is a stage of placement, built from the locations of its
6,349 sinks (6,260 SE pins and 89 clock gates) once the chains are stitched.
Each level bisects its loads at the median of the longer side until a group
is small enough, and puts one buffer at the group's centroid:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Cell
     - Fanout
   * - Leaf
     - 256
     - BUFx4f
     - up to 32 SE pins, about 6 um across
   * - Branch
     - 16
     - BUFx8
     - up to 16 leaves
   * - Trunk
     - 2
     - BUFx12f
     - 8 branches
   * - Root
     - 1
     - BUFx16f, beside the port
     - 2

The nets are routed on the signal layers M2 to M7 like any other. F3's slew
misses were led by SE pins; in F4 no ``scan_en`` pin is among them
(the worst slew on any pin at SS is 254 ps, on a logic input). A first trial named each buffer like its net, and SPEF then read
the nets' nodes as pins of those buffers (1,000 STA-1652 warnings), so the
buffers now carry a ``_buffer`` suffix.

Hold on the scan-in paths
-------------------------

In F3 the scan ports were buffered after stitching, and the paths from the
new buffers into the first flip-flops missed hold by up to 11 ps. The flow
never timed them with the shift mode's port delays. Now the shift session of
the clock tree stage repairs them with those delays and a 5 ps margin, and
the ECO stage again on extracted parasitics with 3 ps. At sign-off the worst hold in ``shift`` is +3.6 ps at SS, +5.6 ps at TT
and +1.8 ps at FF, on functional paths, and no scan-in path is among the
worst.

Slew and capacitance
--------------------

F1 and F3 missed the 320 ps limit on up to 31 pins, led by ``scan_en``'s SE
pins and placement's high-fanout nets, which the estimate at global route
had passed. With ``scan_en`` on its own tree, the routed database of F4 had
no slew, capacitance or fanout miss in either mode before the ECO stage
(``report_check_types`` at SS, TT and FF). The ECO stage still runs
``repair_design`` on the extracted parasitics for whatever remains.
At sign-off no pin exceeds a limit in either mode at any corner, and the
worst slew is 254 ps (66 ps under the limit). ``port_buffers`` passes.

Setup margin on the hit-bank reads
----------------------------------

The worst ``func`` path in F1 was a hit bank's ``rd_out`` into the walker's
compare (+2.4 ps). At the F4 clock tree, before the fix, the same path read:

.. code-block:: text

   396.4   clock network delay (propagated)        u_store.u_bank0_st2.u_macro/clk
   239.8   rd_out[6], clock to output with the 10% SRAM derate
   458.0   fifteen cells of compare logic and their wires
   282.7   capture clock network delay              u_enum.e_c_above/CLK
    26.0   reconvergence pessimism removed
   -25.0   uncertainty, -24.5 setup
    -1.8   slack

The SRAM was clocked 114 ps after its capture register and 90 ps after the
registers' mean (306 ps), while its address and data inputs had 318 to
362 ps of setup slack. The cause was the tree: each SRAM's own clock buffer
was fed from the leaf net of the nearest register, so it added a level and a
30 um wire on a shared leaf. The buffer is now fed from the net one level up,
in place of a leaf buffer. The hit banks' clock arrives 38 ps earlier
(358.5 ps for ``u_bank1_st2``), the leaves that carried the SRAM wires are
lighter, and the tree's skew at SS fell from 59.9 to 52.3 ps (TT 41.2, FF
36.1). Hold into the SRAM inputs gains by the same amount.

Worst five setup paths at SS, ``func``, at the clock tree stage before and
after the change:

.. list-table::
   :header-rows: 1

   * - Before (SRAM buffers on the leaf)
     - Slack (ps)
     - After (one level up)
     - Slack (ps)
   * - ``u_bank0_st2`` ``rd_out`` to ``u_enum.e_c_above``
     - -1.8
     - ``hit_tvalid`` to ``u_ingest.count2[7]``
     - -3.3
   * - ``u_bank1_st0`` ``rd_out`` to ``u_enum.e_a_above``
     - -0.9
     - ``hit_tvalid`` to ``u_ingest.count2[8]``
     - -2.6
   * - ``feature_copy[1].copy_q[8]`` to ``neuron[2]`` products
     - +1.7
     - ``u_bank1_st2`` ``rd_out`` to ``u_enum.e_c_above``
     - -0.7
   * - ``u_extrap.extrap_shift[0]`` to ``word_data[51]``
     - +2.3
     - ``hit_tvalid`` to ``u_ingest.done_n2[8]``
     - -0.6
   * - ``u_extrap.extrap_shift[0]`` to ``word_data[57]``
     - +4.1
     - ``hit_tvalid`` to ``u_ingest.done_n1[7]``
     - -0.4

These are placement estimates before global route, whose repair closes
them. The shift mode's worst setup path is a crossing into
``u_csr.resp_rdata`` with +120 ps at every stage. At sign-off:

.. list-table:: Worst five setup paths at SS, sign-off, run F4
   :header-rows: 1

   * - Mode
     - Path
     - Slack (ps)
   * - ``func``
     - ``u_bank1_st2`` ``rd_out`` to ``u_enum.e_c_above``
     - +7.3
   * - ``func``
     - ``u_features.fshift[0]`` to ``feature_copy[2].copy_q[22]``
     - +7.6
   * - ``func``
     - ``u_features.fshift[0]`` to ``feature_copy[2].copy_q[23]``
     - +7.6
   * - ``func``
     - ``u_features.fshift[0]`` to ``feature_copy[2].copy_q[17]``
     - +8.8
   * - ``func``
     - ``u_features.fshift[0]`` to ``feature_copy[1].copy_q[19]``
     - +12.3
   * - ``shift``
     - ``u_ahb_bridge.hold_addr[14]`` to ``u_csr.resp_rdata[28]``, a crossing
     - +110.3
   * - ``shift``
     - the same start to ``resp_rdata[14]``, ``[2]``, ``[24]``, ``[27]``
     - +111.5 to +113.9

The hit-bank read is still the worst ``func`` path, now with +7.3 ps
against F1's +2.4 ps, and the feature-shift paths into the register copies
follow within a picosecond. Both lie on logic depth rather than on the
tree, so more margin would need a change of the RTL or of synthesis.

Macro pins on the M4 tracks
---------------------------

The fakeram pins sit 12 nm above each multiple of 48 nm from the macro's
origin, and the M4 tracks 12 nm above each multiple of 48 nm from the die's.
The floorplan rounds each SRAM's y to 48 nm towards the core centre (at most
47 nm, less than a row, so no cell fits in the gap). The per-macro track
pattern in ``route.tcl`` is gone, and the router found every pin with no
DRT-0255. The floorplan check now reads every signal pin against the tracks
and fails on a copy whose weight memory lies 24 nm off (521 pins).

Size
----

The size record gives the breakdown of both netlists. HIDDEN = 8 places
56,627 cells without taps against 68,546 at HIDDEN = 6, and its placed WNS at
SS is +19.0 ps, so the design now uses the planned size. After the tree, hold repair and the ECO stage, the final database holds
62,009 cells without taps (65,184 with them): 4,375 hold buffers (3,940 in the tree stage, 243 at global route, 192 in the
ECO stage), 943 clock
tree cells and 275 ``scan_en`` buffers came on top of placement. F1 had
74,588. The count stands 19% above the planned 52,000, and the size record
names the one further lever found (a delay target for ABC), which is not
taken here.

Records and pictures
--------------------

The layout picture (``f4_layout.png``, 1,800 px wide) colours the cells by
unit and shows the SRAMs and the reserved M7 bands. The density map
(``f4_density.png``) gives the standard-cell density in 5 um bins: mean
40.8% of the free area, the densest bin 87.6% at (35, 50) um, beside the
walker. Global route had no overflow, so the router wrote no congestion map.
Clock figures per clock at SS and TT are in ``f4_clocks.rst``.

Flow against sign-off in release 1.1
------------------------------------

Release 1.1 was signed off in run R2. Its flow figures come from the ECO
stage's final ``func`` report of run D1, a clean rebuild of the same design
and flow whose hand-off views equal R2's byte for byte, so that both runs
hold the same database. The flow's final report covers ``func`` only.

.. list-table:: Worst slack in ps, flow (ECO stage, D1) against sign-off (R2)
   :header-rows: 1

   * - Mode, corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - ``func`` SS
     - +10.3
     - +10.3
     - +10.8
     - +13.5
   * - ``func`` TT
     - +161.8
     - +162.6
     - +7.2
     - +7.2
   * - ``func`` FF
     - +212.6
     - +224.1
     - +2.9
     - +2.9

The worst setup at SS and the worst hold at FF, the two figures that bind,
agree exactly. The flow reads 11.5 ps less setup at FF and 2.7 ps less hold
at SS than sign-off, on the safe side in both.

What was not run
----------------

F4 was built stage by stage in one checkout with the make targets of commit
dc4a9ec, while the hand-off views and records were being written. No single
``make signoff`` from a clean clone was run at the final commit, which would
take about 2.5 hours on 8 threads. The ECO stage was first tried in a
scratch copy on a routed database of an earlier tree (its DEF had the
``scan_en`` name clash), which is how its full detailed route of about ten
minutes per round was measured. The ``shift`` round of F4's ECO stage added
two hold buffers and routed them with one remaining violation in its first
iteration and none at the end. The DRC deck ran on 50 of the die's 247
windows, as the command samples them.
