Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, the fix
that the plan and this specification carry, and the bench run or flow report
that covers it. Bench runs are named by their ``+test=`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Event A (weight set 3) followed at once by event B (set 7). The hidden
       layer swapped all its weights when B's first candidate reached the
       product stage, so A's last candidates took B's biases and shift. A
       threshold sampled once at the event start was used by A's candidates
       still in flight.
     - high
     - Each stage loads its own copy of every per-event value when the
       event's flagged item enters its register (specification, "Event
       contexts").
     - ``boundary``: back-to-back events whose sets differ only in biases,
       then only in shifts, with register writes while two events are in
       flight, compared word by word.
   * - R2
     - Windows [0, 8]; station 0 holds 100 hits then 40 from 200 up. Only
       (0,0,0) is a candidate, but the walk ends about 40 cycles later, long
       after its word left. No slot was left for ``seed_tlast``.
     - high
     - A one-entry buffer holds each found triplet until the next one of its
       event or the end of the walk, then passes it with its last bit.
     - ``narrow``: trailing hits with partners but no triplets; exactly one
       ``seed_tlast`` per header, on RTL and on the netlists.
   * - R3
     - One weight shadow freed late made back-to-back 2 x 2 x 2 events wait
       for the copy, at about 667 permille.
     - high
     - Two shadows, one for each bank set, so the next copy overlaps the
       current event.
     - ``workload``: ``throughput_permille`` must be 1000.
   * - R4
     - The core reset fell between request and acknowledge. The fabric side
       could not see it and ``ahb_hreadyout`` stayed low for the whole
       reset.
     - high
     - The core reset state crosses to the fabric side. While it shows reset
       the bridge drops its request and answers ERROR.
     - ``core_reset``: core reset with the request waiting, and accesses in
       each of the first four fabric cycles after it, with a watchdog on
       ``ahb_hreadyout``.
   * - R5
     - The configuration registers were behind a clock gate enabled by the
       write strobe, so the synchronous reset never acted and an all-ones
       start came up enabled.
     - high
     - The reset is in the gate's enable.
     - Register reset values read back in every run, in the netlist runs from
       all ones, and the four-state Icarus run.
   * - R6
     - ``core_rst_n`` fell just after an edge with both hit handshake signals
       high, and a beat was handed over inside reset.
     - medium
     - ``hit_tready`` and ``seed_tvalid`` are ANDed with the asynchronously
       asserted synchronized reset.
     - Handshake monitor in every run, with the reset asserted mid-cycle in
       ``core_reset``.
   * - R7
     - A single feature register drove 64 partial-product gates per bit across
       the array, costing about 90 ps at SS.
     - medium
     - One copy for each pair of neurons, kept by name through synthesis and
       counted in every placed database (no dont_touch, which would stop
       repair and the clock tree).
     - Floorplan check in CI counts the copies and reports the largest
       feature fanout; SS timing of the hidden products at placement.
   * - R8
     - The loop from a hit SRAM's output through the compare to its address
       had -45 to +60 ps of slack.
     - medium
     - The next address never depends on data read in the same cycle.
     - Report of the worst path from a hit SRAM output to a hit SRAM address
       or enable at placement.
   * - R9
     - A k range that ends on a window edge needs one more read to find the
       edge.
     - medium
     - The cost is stated in the interface ("Throughput"). A registered
       compare costs three cycles at a window edge and nothing at the end of
       a list, rather than the single skip cycle that the plan hoped for,
       because the compare cannot reach the address in the same cycle.
     - ``narrow`` prints ``narrow_throughput_permille`` and checks the
       stated gaps.
   * - R10
     - Choosing HIDDEN from the count at placement ignores the clock tree and
       hold buffers.
     - low
     - HIDDEN is chosen against the count including those buffers.
     - Runs table with cell counts at placement and after routing.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - One captured copy of the settings is overwritten when the next event
       starts, before the late stages of the previous event load it. A seed
       of quality 30 is dropped under the next event's threshold of 50.
     - high
     - The settings are captured per bank set and released only when the
       last loading stage has taken them.
     - ``boundary``: a late-found triplet with a threshold write before the
       next event starts.
   * - S2
     - The core reset state reached running fabric logic through a reset
       synchronizer whose asserting edge is not synchronized, so the
       bridge's registers could split between the ERROR path and the normal
       one.
     - high
     - ``core_rst_n`` passes through ``sync_2ff`` on ``fabric_clk`` before the
       bridge uses it. After its reset the core waits for the request to be
       low.
     - ``core_reset``; the crossing check lists the synchronizer.
   * - S3
     - A transfer in the first cycle after ``fabric_rst_n`` rises met a
       bridge still in reset and was answered OKAY and lost.
     - high
     - The address-phase capture has no reset, ``ahb_hreadyout`` is high only
       while the raw reset is low, and a captured transfer waits until the
       bridge can serve it.
     - ``fabric_reset``: a NONSEQ write in the first cycle after the reset,
       read back.
   * - S4
     - Disabling the slice mid-event left the fate of the stored events open,
       and a reading in which ingest stops mid-event blocked every memory
       load.
     - medium
     - Disable lets the current event complete, then holds ``hit_tready``
       low. Stored events drain. ``STATUS.IDLE`` covers both bank sets, the
       weight copy and the pipeline.
     - ``disable``: disable mid-event, drain, memory loads allowed.

Release 1.1 review
------------------

The plan for release 1.1 (clock tree, hold and power recovery, with spare
cells) was read against release 1.0's records and RTL for faults at limits,
errors and mode changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A delay target for ABC of 833 at HIDDEN = 8 lies below the 975
       (ABC's units) that the deepest cone already needs, so ABC maps
       exactly as without it. A looser target loosens every cone, the
       +7.3 ps paths included.
     - high
     - A target is tried only with a placed trial at SS, judged against
       1.0's placed margin. HIDDEN stays 8.
     - Placed trials A0 to A3 (run record ABC delay target): no target kept
       its margin, none is taken.
   * - P2
     - Every macro's ``ce`` is already low when it is idle. A clock gate on
       an SRAM clock only removes what the fakeram view charges on every
       edge, which a real memory would not draw.
     - high
     - No saving is claimed from gating SRAM clocks, and they stay as in
       1.0. The power target is on the standard cells.
     - Power split at TT on ``workload`` before and after (run R2).
   * - P3
     - A clock gate on a hit bank would add 30 to 70 ps to its clock at SS
       and take the worst path (``u_bank1_st2`` ``rd_out`` to
       ``u_enum.e_c_above``) negative, and hold into the SRAM inputs would
       lose the same.
     - high
     - Covered by P2: SRAM clocks are not gated.
     - Worst five setup paths at SS at the clock tree stage (clock record of
       R2).
   * - P4
     - Weight copies start during the previous event's walk, AHB
       read-modify-writes reach the weight memory and the table while the
       slice is disabled, and the walker probes the next set before the old
       walk ends. A gate opened only at event boundaries would drop these.
     - high
     - Covered by P2. A gate that a later release adds to a macro is enabled
       by that macro's own ``ce``.
     - ``workload``, ``ahb_rules`` and ``disable`` on RTL and the routed
       netlist (sign-off bench and gatesim, R2).
   * - P5
     - Release 1.0's commit carries a die-area goal of 24,645 um2 and no
       locked bench. Under the new limits its release run fails the lock
       comparison.
     - medium
     - The release notes say that 1.0's release run holds against its own
       commit's limits, and that the new limits apply from 1.1 on.
     - Release notes, release 1.0.
   * - P6
     - Spare scan flip-flops with tied inputs would fail the floorplan and
       scan check (SE not on ``scan_en``, every scan flip-flop in one
       chain).
     - medium
     - Spares are plain flip-flops and logic, kept out of the chains. The
       own check finds them by name, counts them and fails on a damaged
       spare.
     - ``make check`` and ``make check-broken`` on the placed database, and
       the floorplan check on the final one (R2).

Release 1.2 review
------------------

The plan for release 1.2 (a counter clear made as a metal-only ECO on
release 1.1) was read against 1.1's RTL, records and locked cases, and
against the sign-off rules for ``[frozen]``, ``equiv`` and ECOs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A clear must open each counter's clock gate and force its 32 D
       inputs to zero. The gate's enable and the counters' reset gating are
       input pins of existing cells in ``u_csr``. A patch that may only
       move spare inputs off their tie nets cannot reach them, and a spare
       output cannot join an existing net without a second driver.
     - high
     - The patch may move named input pins of existing cells onto new nets
       driven by the spares that it uses. It never moves an output pin of
       an existing cell, and its script refuses one.
     - ``make eco-patch-broken`` (a used or unknown spare, an output pin, a
       missing pin or net, each refused), and ``frozen``, ``equiv`` and
       gate simulation on the ECO database (development run D1, and the
       release run R5, which passed all three).
   * - E2
     - Editing ``rtl/csr_block.sv`` and adding a tenth run to the design
       file would put the clear into the database that is meant to be
       1.1's, whose configuration would then fail its own bench.
     - high
     - ``rtl/``, the design file, the model, the nine cases and the
       testbench stay 1.1's. The change is ``eco/counter_clear.patch``,
       applied to a copy by ``make eco-src``, and ``oviedo_dss_eco`` has its
       own design file with ten runs.
     - ``signoff lock``, both configurations in one ``make signoff``
       (release run R5, ``SIGNOFF PASS`` on both), and the landing check's
       ``lock,design,bench`` on both.
   * - E3
     - The clear reaches the core through the bridge's synchronizers, so no
       bench operation places it in a chosen core cycle, and a counter in
       which the count wins over the clear passes the bench.
     - medium
     - The bench reads counters back only once counting has stopped. An own
       test of ``csr_block`` places a clear and a count in one cycle, both
       ways round.
     - ``make eco-csr-test``, and ``make eco-csr-broken`` and the fault
       ``counter_count_wins``, which fail on the count-wins counter.
   * - E4
     - The detailed router also moves neighbouring nets and clock trunks
       during an ECO and can stop on untouched nets, while hold at FF and
       port-register skew leave little room.
     - medium
     - The changed nets get a global route of their own, then the detailed
       router runs on the patched database with every wire as a regular
       net, so that it checks spacing against its neighbours. A net whose
       pin loses its access points is routed again.
     - ``frozen`` (with M7 to M9 held) and the ECO figures in the release
       notes, hold and port skew against the ``[frozen]`` start (runs D2
       and R5). Two neighbouring nets moved in D2, and the figures stayed
       within 0.5 ps of the start.
   * - E5
     - Two builds of one commit have differed by 0.46 ps of hold at SS
       through the detailed router alone, and run R2 was not one
       uninterrupted build, so margins measured against R2 can move by more
       than the 0.5 ps bound.
     - medium
     - Margins are judged against the ``[frozen]`` start of the same build,
       with R2's figures beside. The release build is one uninterrupted
       clean-clone run.
     - Run D1 (a clean rebuild whose views equal R2's byte for byte), and
       the uninterrupted release run R5, which was byte-equal to R4 after
       the cause of the variation was removed.

Release 1.3 review
------------------

The plan for release 1.3 (release 1.2 at 1.28 GHz, as a drop-in) was read
against 1.2's design file, constraints, views flow, closure and synthesis
records, and the limits of the grade, which differ from 1.2's in the core
period alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Built from the ECO's design file, the bench, gate simulation and the
       workload would run at 833.3 ps. The power check wants the workload
       at the SDC's period within 1%, and no AHB or reset run would see the
       grade's fabric-to-core ratio (4.27 for 4.00).
     - high
     - The grade has its own design file, equal to the ECO's but for a core
       period and target of 0.78125 ns, its own flow SDC and its own copy
       of the RTL.
     - ``signoff run signoff/oviedo_dss_1280.toml --only lock,design,bench``
       in the landing check (all ten runs at 0.7812 ns, latency 14 cycles,
       throughput 1000 permille). The power check of the grade needs its
       full build, which has not been run.
   * - S2
     - Release 1.2 closed at +10.3 ps at 833.3 ps, about -42 ps at
       781.25 ps, on logic depth. The area script ignores a delay target,
       the feature stages are back to back, and the ``hit_tvalid``
       registers are port registers, so hour-long builds would run into a
       likely miss.
     - high
     - Placed trials by path class come first, and a full build starts only
       from one with at least +19 ps at SS in every class.
     - The placed-timing table of trials T0 and T1 in the closure record
       of the grade. T1 passed the gate with +22.4 ps. The full build has
       not been run.
   * - S3
     - With the setup row pending the grade would end ``SIGNOFF OPEN`` and
       ``--release`` could not pass, so drop-in views of an unsigned grade
       would reach a top.
     - high
     - ``make signoff`` builds and signs off only what has a full build.
       ``--release`` runs only on signed-off configurations, and no views
       of the grade are written until it is signed off.
     - The release run's verdict for each configuration, the pending list
       and the README. The grade has no views yet.
   * - S4
     - The hand-off and model SDCs of 1.2 set an 833.3 ps period, and the
       views flow read them by fixed path, so the grade's port SDCs would
       carry 833.3 ps and the views check, which compared them with 1.2's
       mode SDC, would pass.
     - high
     - The grade has its own mode, hand-off and model SDCs. The views flow
       takes every SDC by variable, and its check compares the hand-off
       pair with the configuration's own mode SDCs.
     - The views check, and its damaged copy whose port SDC carries
       another configuration's period, which must fail: on 1.2's views it
       fails with 401 mismatches (``make check-views-eco-broken``). The
       grade's own SDCs were run through the same check on 1.2's database
       for ``func`` at SS alone, since the grade has no database of its own
       yet (run record Timing models against the flat block at high loads).

Release 1.2.1 review
--------------------

Release 1.2.1 is release 1.2 with two repairs, laid out anew. Its plan was
read against 1.2's RTL, interface specification and sign-off configuration,
and two of 1.2's checks were held to what the documents claimed for them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - Events of 3 x 3 x 3, a header alone, 1 x 3 x 3 and 2 x 1 x 1 hits,
       each following the last without a gap, lose two cycles before the
       fourth, and a header alone, 2 x 2 x 3 and 1 x 1 x 1 lose seven, where
       the throughput rule allows none. A shadow was held until the event's
       first item entered R12, and an event started only when its copy had
       ended.
     - high
     - A bank set's context is released when its event's first item enters
       the candidate register. The output layer's values are copied at R5
       and travel with the event, ``THRESH`` and ``EXTRAP_SHIFT`` travel in
       the item flags, the copy starts in the header's own cycle and the
       event may start with it. The interface specification gives the
       resulting bounds at the ports.
     - Bench test ``event_boundary``, which judges every boundary that the
       rule covers in seven sequences and fails on 1.2 (2, 7 and 1 cycles
       lost), and the fault ``copy_after_header`` (one cycle lost).
   * - U2
     - A write sampled at the last ``fabric_clk`` edge of a fabric reset is
       carried out, and ``ahb_hreadyout`` falls between clock edges at the
       release, because the address capture loaded while the reset was low.
     - high
     - The raw ``fabric_rst_n`` clears the capture's valid flag at every
       edge at which it is low.
     - Bench test ``fabric_reset_edge``, which fails on 1.2, and the fault
       ``capture_kept_in_reset``.
   * - U3
     - The flag of U2 samples the raw reset as data. A release inside its
       setup window can leave it metastable, with the rest of a fabric cycle
       to settle before ``ahb_hreadyout`` is sampled.
     - low
     - None in the logic, since no ASAP7 scan flip-flop has an asynchronous
       clear and such a clear has the same exposure. The crossing is listed
       with this reason.
     - The bench releases the reset at one phase (1.0 ns after an edge).
       Other phases were simulated once outside the bench.
   * - U4
     - The SRAMs have a typical view only (0.7 V, 25 C) and carry a 10% late
       and early derate at every corner, while the kit's own cells are 1.37
       times slower at SS than at TT at the median (1.50 at the 95th
       percentile) and take 0.77 of their TT delay at FF. With a derate of
       1.58 founded on that spread, the walker class, a hit-bank read into
       the compare of the D stage, misses setup at SS by 89.6 ps on run R7's
       final database (+15.0 ps with the 10% derate).
     - high
     - Not restored, because the walker would need the hit banks clocked
       about 130 ps ahead of it, a clock structure the flow does not have.
       Setup at SS and hold at FF on paths through the SRAMs are marked as
       estimates, with the walker's own slack and the SS read time that it
       tolerates.
     - The README's table, the integration notes (Known limits) and the
       specification's timing budget, with the kit's spread printed by
       ``flow/scripts/corner_ratios.py``.
   * - U5
     - The bound from ``core_rst_n`` to ``hit_tready`` and ``seed_tvalid``,
       on which the rule that no handshake completes in the reset's cycle
       rests, runs through the reset synchronizer's clear arc. OpenSTA
       times such an arc only when asked, so the flow, the sign-off command
       and the models ended the bound at the synchronizer, and the ports
       were never checked. The fabric reset's bound stopped in the same way.
     - high
     - The flow's sessions time the clear arcs. An own check times both
       resets to the ports and to the registers behind their synchronizers,
       one corner a session. The repaired release's models carry the arc
       from ``core_rst_n`` to both ports, and its numbered SDCs the bound.
     - ``make check-reset-bound`` in ``make signoff`` (run R7), and
       ``make check-reset-bound-broken``, which fails on a bypassed reset
       gate and a delayed ``seed_tvalid``. The sign-off command itself does
       not time the arcs.
   * - U6
     - The views check held each model arc to the first path that OpenSTA
       listed on the flat block, and OpenSTA lists paths path group by path
       group. ``fabric_rst_n``, whose rising paths end at its
       synchronizer's recovery checks and, after U2, at the AHB capture's
       data input, was read from the recovery checks (64 ps better at SS),
       so the correct models failed, and a model that left out the capture
       path would have passed.
     - medium
     - The check takes the worst path over every group
       (``-sort_by_slack``).
     - ``make check-views-broken``, which now also moves
       ``fabric_rst_n``'s setup arc 20 ps earlier and requires every
       planted entry on the side that its move makes; the check before the
       fix misses that entry. Both checks pass in run R9.
   * - U7
     - The tree builder balanced the clock gates' subtrees against the
       register tree by its own delay estimate and over-padded: seven
       delay buffers in front of the register tree (six on 1.1's netlist)
       and gates with a few registers up to 401.6 ps at the tree stage,
       which the flow's gated-branch step then matched. Release 1.2.1's
       first layout (run R9) had a mean latency of 355.3 ps at SS, 20.5 ps
       above 1.2's stated 334.8 ps.
     - medium
     - The tree stage takes the builder's delay buffers out and pads each
       branch only up to the latest gated group, and splits leaves whose
       driver lies more than 25 um from their registers.
     - ``make clock-figures``, whose group table counts the builder's delay
       buffers on each group's path; run R11: mean 326.1 ps at SS and no
       delay buffer of the builder left. The row's limit, lower than 1.0's
       312.5 ps, is still missed.
