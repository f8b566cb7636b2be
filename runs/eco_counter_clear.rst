Counter clear ECO, runs D1 and D2
=================================

Release 1.2 adds a counter clear to release 1.1 in metal only. Runs D1 and
D2 are the development runs of that ECO. Neither is a release run. D1 found
the patch and its timing; D2 found how to route it clean.

Build
-----

A fresh clone of commit 6a370cc (release 1.1's design and flow) was built
to GDS and views in one uninterrupted run at 8 threads: synthesis 2 minutes,
placement 9, clock tree 10, routing 45, ECO stage 30, finish 4. Its 17
committed views came out byte-identical to those that run R2 committed, so
D1 and R2 hold the same release 1.1 database. The ECO was then planned on
D1's final netlist and routed with the scripts of commit c4ce346 and later
edits of the planner, each try in a folder of its own, at 4 to 8 threads.

Planning
--------

``eco/plan_counter_clear.py`` finds the nets that carry the address
literals, the write strobe, the upper address bits and the reset by
simulating the netlist over every value of the 14 address flip-flops, the
two request flip-flops and the reset flip-flop. The first version took a
net as a carrier on its simulated value alone. Its patch passed its own
check, and sign-off then showed a carry net of counter 5 on a spare NOR2
(``_095800_``, an AO21 whose product of 25 random counter bits was zero in
every pattern). A carrier must now be driven by the simulated flip-flops
alone, and the reset pins of each counter are those on such reset nets.
The planner is run on the placed and on the final netlist of D1 and writes
the same patch from both.

Timing
------

The clear's latest input is the upper address compare of release 1.1, which
arrives at about 320 ps at SS. The crossing from ``fabric_clk`` has 833 ps
with the clock latency ignored, and the clock gates' enable check takes
another 56 ps. Four tries closed it:

.. list-table:: Worst setup at SS, ``func``, sign-off's slack check
   :header-rows: 1

   * - Try
     - Structure
     - Worst setup (ps)
     - Electrical
   * - 1
     - decode, then NOR2 with the reset, INVx1 to the reset-high pins and the
       enable cells' reset pins
     - -351 (a false carrier, see above)
     - 13 pins over 320 ps
   * - 2
     - exact carriers, a buffer for each polarity
     - -103 (``hold_addr[14]`` to counter 5's gate)
     - 2 pins over
   * - 3
     - upper bits joined last, in the AOI21 that takes the reset
     - -94 (the reset to counter 5's gate, whose enable cell sits at the
       seed port, 100 um away)
     - 3 pins over
   * - 4
     - the clear added at each clock gate (AOI21 and INV beside the gate),
       the enable cells left as they are
     - +3.2 (``hold_addr[14]`` to a counter D input, through one upper
       buffer with 12 loads)
     - pass

Try 5 splits the upper buffer into one for the reset nets and one for the
gates. Sign-off then reads +10.12 ps of setup at SS (the start, 1.1 of the
same build, +10.28 ps) and +2.82 ps of hold (start +2.86 ps), with frozen,
slack and electrical passing. The clear's own worst path has +17.5 ps::

    0.0175 u_ahb_bridge.hold_addr[14]$_DFFE_PP_ to u_csr.counter[102]$_SDFF_PN0_
    figures: period_ns=0.8333 setup_slack_ns=0.010122 hold_slack_ns=0.002824

Routing
-------

Every net outside the patch is held as special wiring in a scratch session
from the DEF while the patch's nets are routed on M2 to M6, and the result
is spliced into the patched DEF. The router reported 0 violations at the
end of try 5, and ``frozen`` passed with M7 to M9 held. The router does not
check corner spacing between its new wires and wiring held as special nets,
though, and sign-off's routing check found 10 corner-spacing violations on
M2 and 29 on M3 in try 4 (49 new ones around the changed nets in try 5, by
the stage's own check). Giving the neighbours back to the router
(``reroute`` lines) cleared a one-gate example in four rounds, but the
neighbours here include clock nets with M7 wiring, which the stage refuses
to reroute. Try 1 to 3 also ended on a short to ``scan_en_leaf_21``, whose
wiring covers the pins of ``spare_5_1_buf``, and that spare is no longer
taken.

A try 6 gave the routed nets a non-default rule of twice the spacing while
they were routed. The router ended with no violation, and the stage's own
check still found 49 new corner-spacing violations around the changed nets,
so the rule was not kept. A try 7 routed the changed nets on M4 to M6 only,
and the router found no path to the cells' M1 pins (DRT-0255).

Sign-off of try 5
-----------------

The whole ECO configuration was run on the try 5 database with the D1
paths (``runs/eco_d1_signoff.txt``, notes left out)::

    PASS  equiv        6 of 6 items passed, 192 s
    PASS  frozen       12 of 12 items passed, 333 s
    PASS  gatesim      20 of 20 items passed, 550 s
    FAIL  routing      5 of 7 items passed, 726 s
    FAIL  drc          3 of 5 items passed, 750 s
    SIGNOFF FAIL d1_eco (not signed off): 28 passed; failed: routing, drc, record

Equivalence, the RTL check and gate simulation of the ten runs pass, so the
patch does what the patched RTL does. The misses are the corner-spacing
violations above, which the kit's deck confirms (5 of M2.S.6 and 12 of
M3.S.6), and the missing record row.

What was not run in D1
----------------------

The views of 1.2 were not built for the ECO database, and the own checks of
``make signoff`` (scan shift, four-state on the patched RTL, the spare check
after the ECO, the routing bands) were not run on it. ``make eco-csr-test``,
``make eco-csr-broken``, ``make eco-src`` and the function checks of the ECO
configuration were run in a clean clone. The start's port-register skew was
not measured in D1; the clock tree is unchanged (``frozen`` keeps
``clock_tree``), and sign-off's figure on the ECO database is 48.9 ps over
all modes and corners, within the ``clocks`` check's bars.

Run D2
------

Build
~~~~~

D2 is a clean clone of commit 88c79a0 on another host (AMD EPYC, 15
cores), built to GDS and views at 8 threads in 52 minutes. A second clean
clone of the same commit on the same host (D4) gave the same final DEF and
the same 17 views byte for byte, so the flow repeats on one host. Both
differ from R2's committed views, though: the LEF and the four SDCs are
equal, and each Liberty model differs in about 180 numbers, by up to 0.58 ps
in its arcs and by up to 5.3% in the capacitance of seven ``scan_in`` ports.
Sign-off of 1.1 on D2 gave ``SIGNOFF FAIL oviedo_dss: 30 passed; failed:
rebuilt`` on those seven capacitances, with ``record`` passing (setup at SS
+9.6 ps against R2's +10.3, hold +2.862 ps as in R2, wire length and power
as in R2). The 1.1 models in ``views/`` were therefore taken from D2 at
first. Release run R3 later gave R2's scan_in capacitances again on the
same host, so the flow does not repeat exactly from run to run (two results
seen so far), rather than from host to host; the committed models are now
R3's (run record of R3 in ``release.rst``).

Routing
~~~~~~~

The tries on D2 took D1's patch unchanged. Each round below is one route of
the changed nets with every other net held as special wiring, its splice,
and a router check of the result with every net a regular one.

.. list-table:: New violations against the start after each round
   :header-rows: 1

   * - Try
     - Method
     - New violations by round
   * - 8
     - each new violation becomes a keepout box for the changed nets
     - 50; in round 2 the router ended with 13 violations of its own, end of
       line keep-out against boxes beside the cells' pins
   * - 9
     - each held neighbour in a violation joins the routed nets, and all
       routed nets are routed again from the start of the round
     - 50, 22, 25, 22 (stopped)
   * - 10
     - only the nets of the last violations are routed again, the smaller
       of each pair, with earlier rounds' routes held
     - 50, 30, 24, 22, 23: the router repeats a route exactly, so the same
       violations come back (stopped)
   * - 11
     - both nets of each violation and their earlier partners are routed
       again
     - 50, 28, 12, 16, 4, 5, 5, 7, 16, 26: each new route meets other held
       wires, and the violations spread into the SRAM port area (stopped)

The held session cannot converge, because the router never sees the corner
spacing that it breaks. Try 12 therefore routes the changed nets in a
regular session on the patched database, as the flow's own post-route ECO
stage does: a global route of the changed nets alone (every other net
marked special meanwhile, so that its guides stay), then the detailed
router among all wires as regular nets, which checks every rule against
them and moves a neighbour only where a violation needs it. In its first
attempt the router stopped on ``SE`` of
``u_features.feature_copy[3].copy_q[16]``, a pin of an untouched net that
had lost its access points (DRT-1231, a trap that the sign-off command's
closing notes describe). The stage then routes that net
(``scan_en_leaf_96``, wired on M1 to M4) again too, in a second attempt from
the patched database. The router's counts in that attempt were 518
violations after its first pass, then 9, 7 and 0, in 4 minutes at 8
threads; the whole stage, two attempts and the final database, took about
18 minutes. The stage's figures (``make eco-layout``, ``eco_figures.txt``)::

    instances added / removed / resized / moved  0 / 0 / 0 / 0
    nets in the patch's list                  93
    neighbours routed again by the stage      2  (net1497, scan_en_leaf_96)
    nets whose wiring differs from the start  95
    layers of the rerouted nets               M1 M2 M3 M4 M5 M6
    GDS layers changed                        M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
    detailed-route violations                 0
    router check around the changed nets      0 new, 81 in the start
    ECO FIGURES PASS

``net1497`` was moved by the router where a violation needed it, and
``scan_en_leaf_96`` was routed again for its pin's access. An earlier form
of this stage reconnected one pin of each changed net inside an incremental
global route; the global router took none of them as changed (``rerouting 0
nets``), the detailed router routed the 41 old nets in their old guides and
left the 52 new nets without wiring, and the stage's figures failed on it
(``52 changed nets without wiring``).

Sign-off and own checks on D2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of 1.2 were built from the try 12 database (``make views-eco``,
2 minutes) and committed in ``views/1.2``. Sign-off of both configurations
on D2, side by side at 7 jobs each::

    SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF FAIL oviedo_dss_eco (not signed off): 29 passed; failed: routing, drc, record; not applicable: antenna, levels

The three failures of the ECO configuration were its own pending rows, for
which nothing failed any more (``nothing fails under the pending row ...:
remove the row``); ``--record`` wrote the ECO row. ``rebuilt`` passed 25 of
25 items, ``frozen`` 12 of 12, ``routing`` with no marker and ``drc`` on the
deck's 50 sampled windows. The targets of the ECO against 1.1 in the same
build (sign-off's figures, ns): setup ``func`` SS 0.009575 against
0.009603, hold SS / TT / FF 0.013461 / 0.007152 / 0.002865 against 0.013468
/ 0.007167 / 0.002862, port-register skew 0.04892 against 0.04894, all
within 0.5 ps; IR drop 2.50%.

The own checks of ``make signoff`` ran on D2 as parallel targets. The 1.1
checks and the ECO's fourstate, scan shift, routing bands and their broken
copies, patch refusal, counter-clear test and its fault, and the 1.2 views
checks with their broken copies passed. The spare check after the ECO
failed twice, and each cause was fixed before the release run: the ECO
database, built from a DEF, had no routing layers (the finish stage now
sets the flow's), and the check counted six inputs of taken spares that
read scan chain nets as functional loads (a taken spare may now read one,
while any spare driving one still fails).

``r5_eco_layout.png`` is the layout picture of the ECO database of release
run R5 (``flow/scripts/image.py`` on its ECO DEF, as ``make pictures
RECORDS_DEF=build/oviedo_dss_eco/final/final.def`` runs it), byte-equal to
the one drawn from D2's: the same placement as 1.1, since no cell moved,
and the picture draws cells, not wires.
