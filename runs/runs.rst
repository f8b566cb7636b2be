Runs
====

Every run that decided something, newest last. Placed cells include the tap
cells. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 25 ps
of setup uncertainty, on ideal clocks until the clock tree exists. Hold is
judged only from the clock tree stage on, since only the SS libraries are
loaded before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - HIDDEN
     - Synthesis script
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Synth cells
     - Placed cells
     - Area (um2)
   * - P1
     - 609bd55
     - 8
     - stock
     - placement
     - -177
     - -26.9
     -
     -
     -
     - 57,612
     - 66,649
     -
   * - P2
     - 609bd55 with the Icarus fixes
     - 8
     - stock
     - placement
     - -239
     - -29.5
     -
     -
     -
     - 58,028
     - 67,904
     - 12,847
   * - P4
     - f4ecb56
     - 8
     - delay-driven
     - placement
     - -15.5
     - -0.03
     -
     -
     -
     - 57,019
     - 59,576
     -
   * - P5
     - f4ecb56
     - 8
     - stock
     - synthesis
     - -211 (at placement, scratch copy)
     - -34.3
     -
     -
     -
     - 55,993
     -
     -
   * - P6
     - 9b1ac16
     - 6
     - delay-driven
     - placement, global route in a scratch session
     - +50.9 (+5.7 after global route)
     - 0
     -
     - 0
     -
     - 68,772
     - 71,730
     - 12,834
   * - P7
     - 9b1ac16
     - 6
     - stock
     - placement, scratch copy
     - -197
     - -24.4
     -
     -
     -
     - 48,869
     - 56,548
     -
   * - F1
     - 56ff281 (RTL of 9b1ac16)
     - 6
     - delay-driven
     - GDS, full sign-off
     - +2.4 (signoff); -35.9 in the flow, all from ``scan_en``
     - 0 (signoff)
     - -3.2 at SS, +0.6 at FF
     - 0
     - 0
     - 68,764
     - 74,588 without taps
     - 9,011 of cells, 24,644 die
   * - F3
     - 26a2835
     - 6
     - delay-driven
     - GDS; slack, electrical, clocks and routing of sign-off
     - signoff setup met; -40.1 in the flow, from ``scan_en``
     - 0 (signoff)
     - -11.0 at SS, -2.9 at FF
     - 0
     - 0
     - 68,764
     -
     -
   * - P8
     - ac2b321 with HIDDEN = 8, scratch copy
     - 8
     - delay-driven
     - placement
     - -15.5 (``scan_en`` timed)
     - -0.03
     -
     -
     -
     - 57,019
     - 56,423 without taps
     -
   * - F4
     - dc4a9ec
     - 8
     - delay-driven
     - GDS, full sign-off
     - +7.3 (signoff ``func``); the flow's last +7.3
     - 0
     - +1.8 at FF, +3.6 at SS, +5.6 at TT
     - 0
     - 0
     - 57,019
     - 62,009 without taps (65,184 with)
     - 8,334 of cells, 23,122 die
   * - R1
     - c3c2688, clean clone
     - 8
     - delay-driven
     - GDS, views, full sign-off and ``--release``
     - +7.3 (signoff ``func``)
     - 0
     - +1.8 at FF, +3.6 at SS, +5.6 at TT
     - 0
     - 0
     - 57,011 (signoff's count)
     - 62,009 without taps (65,184 with)
     - 8,242 of cells (signoff's figure), 23,122 die

   * - R2
     - 78ae1d9 (design and flow 5e19319), clean clone
     - 8
     - delay-driven
     - GDS, views, full sign-off, ``--record`` and ``--release``
     - +10.3 (signoff ``func``)
     - 0
     - +2.9 at FF, +13.5 at SS, +7.2 at TT
     - 0
     - 0
     - 57,395 (signoff's count)
     - 59,966 without taps, of them 805 spares
     - 8,039 of cells (signoff's figure), 23,122 die
   * - D1
     - 6a370cc, clean clone, then the 1.2 ECO stage of c4ce346
     - 8
     - delay-driven
     - 1.1 to GDS and views, 1.2 ECO to GDS, partial sign-off of the ECO
     - +3.2 (signoff ``func``, ECO database)
     - 0
     - +2.8 (ECO database)
     - 0
     - 50 corner-spacing (ECO database, try 5)
     - 57,403 (1.1), 57,606 (patched RTL)
     - 59,966 without taps, 52 spares taken by the ECO
     - unchanged by the ECO
   * - D2
     - 88c79a0, clean clone on the current host, then the 1.2 ECO stage of
       93640fa (try 12)
     - 8
     - delay-driven
     - 1.1 to GDS and views in 52 minutes, full sign-off of both
       configurations, ``--record`` of the ECO; a second clean build (D4)
       equal byte for byte
     - +9.60 (1.1), +9.58 (ECO)
     - 0
     - +2.862 (1.1), +2.865 (ECO) at FF
     - 0
     - 0 (both)
     - 57,395 (1.1), 57,598 (patched RTL)
     - 59,966 without taps, 52 spares taken by the ECO
     - 8,039 of cells, 23,122 die, unchanged by the ECO
   * - R3
     - 8f91b0a, clean clone
     - 8
     - delay-driven
     - ``make signoff`` of 1.1 and the ECO in 91 minutes: every check but
       ``rebuilt`` (models from D2); ``--record`` and ``--release`` after
       its views were committed
     - +10.28 (1.1), +10.25 (ECO)
     - 0
     - +2.862 (1.1), +2.865 (ECO) at FF
     - 0
     - 0 (both)
     - 57,395 (1.1), 57,598 (patched RTL)
     - 59,966 without taps, 52 spares taken by the ECO
     - 8,039 of cells, 23,122 die, unchanged by the ECO
   * - R4
     - 3e52ff4 (scan stitching in name order), clean clone, with a second
       build in another clone and environment beside it
     - 8
     - delay-driven
     - ``make signoff`` in 120 minutes, SIGNOFF PASS on both, 18 own
       checks; byte-equal to the second build and to R3's DEFs
     - +10.28 (1.1), +10.25 (ECO)
     - 0
     - +2.862 (1.1), +2.865 (ECO) at FF
     - 0
     - 0 (both)
     - 57,395 (1.1), 57,598 (patched RTL)
     - 59,966 without taps, 52 spares taken by the ECO
     - 8,039 of cells, 23,122 die, unchanged by the ECO
   * - R5
     - bf3d784, clean clone
     - 8
     - delay-driven
     - release 1.2: ``make signoff`` in 98 minutes, SIGNOFF PASS on both,
       18 own checks, ``--record`` and ``--release``; byte-equal to R4
     - +10.28 (1.1), +10.25 (ECO)
     - 0
     - +2.862 (1.1), +2.865 (ECO) at FF
     - 0
     - 0 (both)
     - 57,395 (1.1), 57,598 (patched RTL)
     - 59,966 without taps, 52 spares taken by the ECO
     - 8,039 of cells, 23,122 die, unchanged by the ECO
   * - T0
     - a9c8bb7, scratch checkout with the period at 781.25 ps
     - 8
     - delay-driven
     - 1.28 GHz grade: placement, no planned arrivals
     - -27.2
     - -0.093
     -
     -
     -
     - 57,606
     - 61,783 (58,600 without taps)
     - 12,296 with macros
   * - T1
     - 8f75e2c
     - 8
     - delay-driven
     - 1.28 GHz grade: placement with planned arrivals, gate passed
     - +22.4
     - 0
     -
     -
     -
     - 57,606
     - 58,031 without taps
     -
   * - T2
     - 8f75e2c, scratch checkout with the tree stage on the grade
     - 8
     - delay-driven
     - 1.28 GHz grade: clock tree with planned arrivals, ``func`` repaired
     - -2.3 (products)
     -
     - 591 hold buffers
     -
     -
     - 57,606
     - 59,868 without taps
     -
   * - T4
     - d073bc2, scratch checkout with the route script on the grade
     - 8
     - delay-driven
     - 1.28 GHz grade: global route after repair, gate for detailed routing
       passed
     - -0.5 (fshift)
     - -0.0009
     - +5.1 at FF
     - 0
     -
     - 57,606
     - 60,127 without taps
     -
   * - T5
     - d073bc2, scratch checkout with the route and ECO scripts on the
       grade
     - 8
     - delay-driven
     - 1.28 GHz grade: detailed route clean; the ECO stage stopped on
       RSZ-0074 in its first setup repair
     - -3.2
     - -0.0032
     - -24.4 at SS (``scan_in`` paths, before the ECO stage)
     - 0
     - 0
     - 57,606
     -
     - 295,670 um of wire
   * - R6
     - 8cd9bb3, clean clone
     - 8
     - delay-driven
     - views revision of 1.1 and 1.2: ``make signoff`` in 109 minutes,
       SIGNOFF PASS on both, 18 own checks, ``--record`` and
       ``--release``; final DEFs byte-equal to R5's
     - +10.28 (1.1), +10.25 (ECO)
     - 0
     - +2.862 (1.1), +2.865 (ECO) at FF
     - 0
     - 0 (both)
     - 57,395 (1.1), 57,598 (patched RTL)
     - 59,966 without taps, 52 spares taken by the ECO
     - 8,039 of cells, 23,122 die, unchanged by the ECO
   * - RD1
     - de702a9 (worktree)
     - 8
     - delay-driven
     - the repaired release's flow on release 1.2's RTL, no patch: GDS, views
       and sign-off (``SIGNOFF FAIL`` on slack, clocks, rebuilt, record); the
       ECO stage's first try stopped on RSZ-0074
     - +10.8
     - 0
     - -0.55 at FF (``u_enum.r0_x0[14]`` scan input)
     - 0
     - 0
     - 57,606
     - 59,835 without taps and fillers
     - 297,217 um of wire
   * - R7
     - 64dec34, clean clone; 38a07ed and 921e728 pulled before the hold
       stage and the views
     - 8
     - delay-driven
     - release 1.2.1 to GDS and views, ``make signoff``: ``SIGNOFF FAIL`` on
       slack (setup at SS -2.0 ps on four ``hit_tdata`` inputs) and record
       (no row yet), own checks ``views`` and ``views-broken`` failed
     - -2.0
     - -0.0054
     - +3.0 at FF (after the hold stage)
     - 0
     - 0
     - 57,787
     - 61,260 with taps
     - 301,574 um of wire

   * - R8
     - 3c489e4, clone with R7's databases up to the ECO stage
     - 8
     - delay-driven
     - release 1.2.1: one-corner ECO stage, finish, views; ``signoff run
       --record``: SIGNOFF PASS (30 passed), own checks ``views`` and
       ``views-broken`` failed (pending)
     - +9.88
     - 0
     - +3.0 at FF
     - 0
     - 0
     - 57,787
     - 61,260 with taps
     - 301,574 um of wire

   * - R9a
     - 9108d91, clean clone
     - 8
     - delay-driven
     - release 1.2.1 rebuilt through ``make repair-finish`` (1 h 54 min):
       synthesis netlist equal to R8's but for source paths; placed, tree,
       routed, ECO, one-corner ECO and final databases, final DEF and
       netlist byte-equal to R8's
     - +9.88
     - 0
     - +3.0 at FF
     - 0
     - 0
     - 57,787
     - 61,260 with taps
     - 301,574 um of wire
   * - R9
     - f2738ef, clean clone, empty ``HOME``
     - 8
     - delay-driven
     - release 1.2.1, one uninterrupted ``make signoff`` (2 h 52 min):
       ``SIGNOFF PASS`` (31 passed, record compared), 11 of 11 own checks;
       final database byte-equal to R8's, views equal to ``views/1.2.1``;
       then ``--release``
     - +9.88
     - 0
     - +3.0 at FF
     - 0
     - 0
     - 57,787
     - 61,260 with taps
     - 301,574 um of wire
   * - R10
     - d3875e8, clean clone, empty ``HOME``
     - 8
     - delay-driven
     - release 1.2.1 with the flow's clock balance, ``make signoff``
       stopped before the own checks: ``SIGNOFF FAIL`` on ``clocks`` (one
       leaf 50 um from its registers, 90.5 ps of clock-pin slew at TT) and
       ``rebuilt`` (R9's committed views); mean latency 324.0 ps at SS
     - +10.18
     - 0
     - +3.0 at FF
     - 0
     - 0
     - 57,787
     - 60,952 with taps
     - 300,645 um of wire
   * - R11
     - f56e42c, stages up to placement from R10's build by copy, empty ``HOME``; then 3110f75
     - 8
     - delay-driven
     - release 1.2.1, ``make signoff`` from the tree stage: ``SIGNOFF
       FAIL`` on ``rebuilt`` alone (R9's committed views), 11 of 11 own
       checks; with R11's views committed (3110f75) ``--release``:
       ``SIGNOFF PASS`` (31 passed); mean latency 326.1 ps at SS
     - +10.72
     - 0
     - +3.05 at FF
     - 0
     - 0
     - 57,787
     - 60,922 with taps
     - 300,333 um of wire

Records
-------

* ``placement.rst``: runs P1 to P7, from the first placement to timing met.
* ``first_pass.rst``: run F1, the first pass to GDS and its full sign-off.
* ``size.rst``: the size record, HIDDEN = 6 against 8 by cell class and unit.
* ``closure.rst``: run F4, each class of miss from F1 and F3 to its cause and
  fix, flow against sign-off, and the final figures.
* ``analyses.rst``: latency, power, IR drop and outline figures.
* ``release.rst``: run R1, release 1.0 from a clean clone, run R2,
  release 1.1, runs R3 to R5 of release 1.2, and run R6, the views
  revision.
* ``hold_study.rst``, ``clocks.rst`` and ``abc_trial.rst``: the hold, clock
  tree and ABC studies of release 1.1.
* ``eco_counter_clear.rst``: runs D1 and D2, the counter clear of release
  1.2 as a metal-only ECO on a rebuild of 1.1.
* ``views_revision.rst``: the timing models held to the flat block at
  high loads, before and after.
* ``grade_closure.rst``: trials T0 to T5 of the 1.28 GHz grade, by path
  class, at placement and on the clock tree.
* ``repairs.rst``: the two repairs of release 1.2, their tests on 1.2 and on
  the repaired RTL.
* ``repair_dry_run.rst``: run RD1, the repaired release's flow on 1.2's RTL.
* ``release.rst``, sections Release run R7 to Release run R11: release
  1.2.1, the last two with the flow's clock balance.
* ``hold_study.rst`` and ``clocks.rst`` also hold release 1.2.1's figures,
  on R11's final database.
