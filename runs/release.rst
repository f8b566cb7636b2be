Release run R1
==============

Run R1 built commit c3c2688 from a fresh clone with an empty ``build/``,
by ``make signoff THREADS=8`` alone. Nothing was carried over from run F4's
checkout. The clone stood outside the project's usual folder for the build,
and was moved beside it before the release run, so that the release run
could compare the locked limits.

Verdicts
--------

``make signoff`` took 156 minutes (710 CPU minutes) and ended::

    SIGNOFF PASS oviedo_dss: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels

``lock`` was not applicable in that run only because no locked limits were
found beside the clone. The own checks that ``make signoff`` runs next all
passed::

    FOURSTATE PASS
    SCANSHIFT PASS: 16 chains, 539 shift cycles
    All floorplan and scan checks passed
    ROUTING CHECK PASS
    ABSTRACT CHECK PASS
    LIBERTY CHECK PASS          (six times, func and shift at SS, TT and FF)

and the damaged copies failed as they must::

    FAIL  supply net VDD: M7 wire at x 7.496 to 7.896 um in a band
    ROUTING CHECK FAIL: 1 violations
    ABSTRACT CHECK FAIL
    FAIL  fabric_clk input ahb_hready rise max flat 3232.47 ps, model 3212.47 ps
    LIBERTY CHECK FAIL

``signoff run signoff/oviedo_dss.toml --release -j 8`` on the same build,
with the locked limits in reach, ended after 18 minutes::

    SIGNOFF PASS oviedo_dss: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its ``lock`` check compared the locked limits and passed. As in every run of
the command, ``drc`` ran the deck on 50 of the die's 247 windows, drawn at
random, and judged 22,696 markers in 18 rules as ones that stock blocks
break too. Five further draws on R1's GDS (``signoff run --only drc --seed``
1 to 5) each judged another 50 windows and passed, with 20,816 to 23,021
markers in 14 stock rules. The draws overlap, and which windows they left
out together was not counted, so no claim is made that every window of the
die was checked.

Against run F4
--------------

The reports of every stage up to the global route equal F4's byte for
byte. The detailed router did not quite repeat itself: the routed database
has 550,349 vias against F4's 550,342, and 294,244 um of wire against
294,242. The sign-off figures moved by fractions of a picosecond:

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Check
     - F4
     - R1
   * - Setup ``func`` SS / TT / FF
     - +7.30 / +157.77 / +227.07
     - +7.31 / +157.78 / +227.08
   * - Setup ``shift`` SS / TT / FF
     - +110.26 / +326.51 / +445.60
     - +110.26 / +326.51 / +445.60
   * - Hold SS / TT / FF, both modes
     - +3.56 / +5.58 / +1.77
     - +4.02 / +5.58 / +1.77
   * - Core clock skew at SS
     - 56.56
     - 56.57

Power (51.19 mW at TT), the clock arrivals, IR drop, cell counts and the
outline are the same to the figures given. ``record`` passed against the
figures that F4 wrote into ``runs/signoff.csv``.

Release run R2
==============

Run R2 built release 1.1 in a fresh clone (``/work/r2``) with an empty
``build/`` at 8 threads, from commit eeb5084 with ``make views``. Commit
24f22e8 (ECO setup margin 10 ps) was pulled during detailed routing, before
the ECO stage began. The first sign-off of that build failed one item::

    FAIL  clocks  port_skew/func/SS/core_clk: 0.045768 ns (at most 0.041665),
          u_hidden.neuron[2].u_neuron.weights[46]$_DFF_P_/CLK

That register is the first flip-flop of chain 12, a port register through
``scan_in[12]``. Commits 0ab978a and 5e19319 made the ECO stage resize the
leaf buffer and its parent of port registers more than 35 ps late (two
registers, four buffers), and the ECO, finish and views stages ran again;
the worst port register then lay 35.1 ps from the mean. Commit cec4806
committed the views, ``make signoff`` then found every stage up to date and
passed (31 checks, 40 minutes), ``signoff run --record`` passed and wrote
``runs/signoff.csv`` (78ae1d9), and ``signoff run --release`` on 78ae1d9
passed (31 checks, 16 minutes). The own checks passed and each damaged copy
failed. Figures are in the release notes.

Release run R3
==============

Run R3 built release 1.1 and the 1.2 ECO in a fresh clone (``/work/r3``)
of commit 8f91b0a with an empty ``build/``, by one uninterrupted ``make
signoff`` at 8 threads (02:59 to 04:30, 91 minutes; no commit was pulled).
The 1.1 flow took 46 minutes, the ECO stage two attempts (the second routes
``scan_en_leaf_96`` again for a pin that lost its access points), as in D2.
Result::

    SIGNOFF FAIL oviedo_dss (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    SIGNOFF FAIL oviedo_dss_eco (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels
    Own checks: 18 of 18 PASS

Both configurations failed only ``rebuilt``, on the Liberty models that
had been committed from development run D2: seven or eight ``scan_in``
port capacitances differ by more than 1% (D2 0.8865 fF against R3
0.9314 fF at ``scan_in[13]``, SS). R3's 1.1 figures equal R2's (setup SS
+10.278 ps, hold +2.862 ps, wire length 300,294 um), and R3's scan_in
capacitances equal R2's committed ones, while D2 and a second build D4
agreed with each other. The flow therefore gives one of at least two
results from the same inputs on the same host: the ECO stage of 1.1 names
two hold buffers in the other order (``hold3967``, ``hold3968``), and the
routes near them and the scan_in ports follow. The LEF and every SDC,
numbered ones included, were equal.

R3's own views were then committed (``views/`` and ``views/1.2/``, commit
9be27c5), as R2's were, and on R3's build ``signoff run --record`` ended
``SIGNOFF PASS`` on both configurations (30 and 31 passed, record not
applicable while recording) and wrote both rows of ``runs/signoff.csv``;
``signoff run --release`` then ended ``SIGNOFF PASS oviedo_dss: 31 passed``
and ``SIGNOFF PASS oviedo_dss_eco: 32 passed; not applicable: antenna,
levels``. Verdict lines and the own checks are in ``r3_signoff.txt``. The
uninterrupted ``make signoff`` itself did not pass, for the reason above.

Cause of the run-to-run variation
=================================

After R3, the cell ids of D4's and R3's databases were listed stage by stage
(each cell's id, name, master, place and orientation; each net's pin ids).
Up to routing only the placed database differed, and only in ids: the 16
``scan_in`` port buffers held the same 16 ids in another order, while the
DEFs written from the two placed databases were equal. The ids were those
of the tie cells on the ``scan_out`` ports, which scan stitching removes.
It visited their nets sorted as Tcl handles, whose text holds a heap
address, so the order of removal, and with it the ids that the next new
cells took, followed the heap layout of the run. The clock tree and the
global route guides were equal; track assignment then placed one vertical
wire more in D4 (21,699 against 21,698), and the routes, the hold buffers
of the 1.1 ECO stage and the ``scan_in`` capacitances followed.

Commit 3e52ff4 removes the tie cells in net-name order. Two clean clones of
it were built side by side at 8 threads: run R4 by ``make signoff`` in
``/work/r4``, and a second build by ``make finish`` and the views in
``/work/detb``, whose build folder's real path is 20 characters longer, with
a 3,000-character variable added to the environment, which moves the heap.
Their placed, clock-tree, routed, 1.1 ECO-stage and final databases were
byte-equal, as were the final DEF, netlist and the 17 hand-off files of 1.1
(the SPEF and GDS differ only in their date fields). R4's final DEF also equals R3's, and its 1.1 Liberty models, LEF
and SDCs equal the committed ones from R3 byte for byte.

The ECO layout of 1.2 repeated as well: both builds routed
``scan_en_leaf_96`` again in a second attempt, and their ECO databases,
DEF, netlist, rerouted-net lists and the 25 hand-off files of 1.2 were
equal; R4's ECO DEF equals R3's, and its 1.2 views equal the committed
ones.

Run R4's own verdicts (``make signoff``, 05:32 to 07:33, 120 minutes with
the second build beside it) were::

    SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS oviedo_dss_eco: 32 passed; not applicable: antenna, levels
    Own checks: 18 of 18 PASS

``rebuilt`` passed on both configurations against the committed views, and
``record`` against the rows that R3 wrote. Its figures equal R3's: 1.1
setup at SS +10.278 ps, hold +2.862 ps, wire length 300,294 um; the ECO
+10.249 ps, +2.865 ps and 301,854 um (the final DEFs of both are byte-equal
to R3's).

Release run R5
==============

Run R5 built release 1.1 and the 1.2 ECO in a fresh clone (``/work/r5``)
of commit bf3d784, which holds the repeatability fix, with an empty
``build/``, by one uninterrupted ``make signoff`` at 8 threads (07:24 to
09:02, 98 minutes; no commit was pulled). Result::

    SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS oviedo_dss_eco: 32 passed; not applicable: antenna, levels
    Own checks: 18 of 18 PASS

Its final databases, DEFs and netlists of 1.1 and of the ECO, and all 42
hand-off files, are byte-equal to R4's, and so to R3's DEFs and to the
committed views. Its 1.1 figures are R2's: setup at SS +10.278 ps, hold
+2.862 ps at FF, 57,395 synthesized cells, 23,122 um2 die, wire length
300,294 um, 49.6 mW. The ECO reads setup at SS +10.249 ps, hold +2.865 ps,
wire length 301,854 um, 49.601 mW.

``signoff run --record`` on R5's build (09:05 to 09:20, both configurations
side by side) ended ``SIGNOFF PASS oviedo_dss: 30 passed`` and ``SIGNOFF
PASS oviedo_dss_eco: 31 passed`` (not applicable: antenna, levels, record,
and frozen for 1.1). It rewrote ``runs/signoff.csv`` with the same content
that R3 had recorded, so commit bf3d784 already holds R5's rows, and the
release runs were made on R5's build at that commit.

``signoff run --release`` on R5's build at commit bf3d784 (09:21 to 09:36,
both side by side) ended ``SIGNOFF PASS oviedo_dss: 31 passed; not
applicable: frozen, antenna, levels`` and ``SIGNOFF PASS oviedo_dss_eco: 32
passed; not applicable: antenna, levels``, with ``frozen`` passing on the
ECO (12 of 12 items). Verdict lines, figures and the own checks are in
``r5_signoff.txt``. Release 1.2 is commit bf3d784; later commits add
records only.

``make ci THREADS=4``, the test command, passed in a clean clone of
bf3d784 with an empty ``HOME`` in 15 minutes (run by hand beside R5,
without the package installation of ``.ci/run``).

Release run R6, views revision
==============================

Run R6 built release 1.1 and the 1.2 ECO in a fresh clone (``/work/r6``)
of commit 8cd9bb3, which holds the revised timing models and the views
flow that writes them, with an empty ``build/``, by one uninterrupted
``make signoff`` at 8 threads (15:46 to 17:35, 109 minutes, beside trials
of the 1.28 GHz grade and a landing check; no commit was pulled). The
grade is left out of ``make signoff``, which says so. Result::

    SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS oviedo_dss_eco: 32 passed; not applicable: antenna, levels
    Own checks: 18 of 18 PASS

``rebuilt`` passed on both, so the committed models are the ones the flow
writes. The final DEFs of 1.1 and of the ECO are byte-equal to R5's, and
every figure of the sign-off command equals R5's (setup at SS +10.278 and
+10.249 ps, hold at FF +2.862 and +2.865 ps). The ``views`` and
``eco-views`` own checks now hold both models to the flat block at 5, 20
and 50 fF, and ``views-broken`` and ``eco-views-broken`` fail on the
damaged copies, among them a numbered port SDC at 781.25 ps for 1.2.

``signoff run --record`` on R6's build (17:35 to 17:47, both
configurations side by side) ended ``SIGNOFF PASS oviedo_dss: 30 passed``
and ``SIGNOFF PASS oviedo_dss_eco: 31 passed`` (not applicable: antenna,
levels, record, and frozen for 1.1). It left ``runs/signoff.csv``
unchanged, so commit 8cd9bb3 already holds R6's rows, and the release runs
were made on R6's build at that commit.

``signoff run --release`` on R6's build at commit 8cd9bb3 (17:47 to 18:00,
both side by side) ended ``SIGNOFF PASS oviedo_dss: 31 passed; not
applicable: frozen, antenna, levels`` and ``SIGNOFF PASS oviedo_dss_eco: 32
passed; not applicable: antenna, levels``. Verdict lines, figures and the
own checks are in ``r6_signoff.txt``. The views revision is commit 8cd9bb3;
later commits add records only.

``make ci THREADS=4``, the test command, passed in a clean clone of
207758c with an empty ``HOME`` in 16 minutes (run by hand beside R6, with
a lower priority, without the package installation of ``.ci/run``). It now
runs the lock, design and testbench of the 1.28 GHz grade as well.

Release run R7, release 1.2.1
=============================

Run R7 built release 1.2.1 (``oviedo_dss_repair``) in a fresh clone
(``/work/r7``) of commit 64dec34 with an empty ``build/``, by ``make
repair-finish`` at 8 threads for the back-end stages, beside a dry run of
the same flow on release 1.2's RTL (run RD1, ``repair_dry_run.rst``) and the
landing check. It is not one uninterrupted build. Synthesis through the
ECO stage ran at 64dec34. The ECO stage's final report then read hold at FF
-1.8 ps into the window table's address, and two flow commits were pulled
before the stages they add: a hold stage at one corner (38a07ed), then the
views (921e728), after which ``make signoff`` found every stage up to date
by input hash and ran the sign-off and the own checks (03:00 to 03:52)::

    SIGNOFF FAIL oviedo_dss_repair (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, levels
    fail setup/func/SS: -0.002016 ns (at least 0), hit_tdata[19] to u_ingest.wr_data[8]$_DFFE_PP_/D; 4 of 13657 endpoints miss, by 0.005437 ns in all
    error run: runs/signoff.csv has no row for oviedo_dss_repair: run once with --record, and commit it

Own checks: 9 of 11 passed; ``views`` and ``views-broken`` failed (below).

Two figures of the sign-off command differ from the flow's sessions on the
same database. Hold at FF into ``u_extrap.u_table`` read -1.8 ps in a
session of FF alone and +3.0 ps in the ECO rounds' sessions, which load SS,
TT and FF together, and setup at SS on four ``hit_tdata`` inputs into
``u_ingest.wr_data`` read -2.0 ps in a session of SS alone and +9.9 ps in
the flow's. A session of one corner that reads the flow's SPEF reproduces
sign-off's figures exactly (-1.79 ps and -2.02 ps), and starting the
incremental global route in it changes neither. The cause inside the
three-corner sessions was not isolated. For the inputs it is likely the
reference register of ``at_mean_arrival``, which is the register nearest
the mean at every loaded corner, so a session of three corners picks
another register than a session of SS alone. The one-corner stage
(``flow/scripts/eco_corner.tcl``) therefore repairs in sessions of one
corner each. Its setup round repairs by threshold swaps and upsizing alone,
because with ``unbuffer`` and ``swap`` in the move list it stopped on
RSZ-0074 (``_096499_/Y``), as the ECO stage of RD1 and the grade's trial T5
did. Its hold round puts one BUFx2 before each endpoint under 3 ps. On
R7's ECO database the setup round swapped one cell's threshold and
rerouted its nets, after which the ``hit_tdata`` path read +16.5 ps (worst
setup +9.88 ps at SS), and the hold round brought the table address to
+3.0 ps at FF.

The ``views`` check fails on one arc of each model,
``fabric_rst_n rise max``: the late model is 64.4 ps pessimistic against
the flat block at SS (tolerance 5 ps), and ``views-broken`` then counts one
failure more than it planted. The repair of the fabric reset made the raw
``fabric_rst_n`` a data input of ``u_ahb_bridge.capture_valid``, bounded
by ``set_max_delay -ignore_clock_latency``, and the model's setup arc for it
takes in the capture clock's latency, which the flat bound ignores. The
model is safe for a top but not exact, and the views flow does not re-time
input setup arcs on the flat block as it does output tables.

.. list-table:: Sign-off figures of R7 (release 1.2.1) against R6 (1.1)
   :header-rows: 1

   * - Figure
     - R7
     - R6 (1.1)
   * - Setup ``func`` SS / TT / FF (ps)
     - -2.0 / +153.2 / +236.0
     - +10.3 / +162.0 / +224.1
   * - Setup ``shift`` SS (ps)
     - +19.2
     - +70.5
   * - Hold ``func`` SS / TT / FF (ps)
     - +9.2 / +7.0 / +3.0
     - +13.5 / +7.2 / +2.9
   * - Synthesis cells, placed cells
     - 57,787, 61,260
     - 57,395, not compared
   * - Standard-cell power (clock, registers, logic), total
     - 7.78 mW (2.66, 2.80, 2.33), 49.67 mW
     - 7.71 mW, 49.6 mW
   * - IR drop
     - 2.48%
     - 2.50%
   * - Wire length
     - 301,574 um
     - 300,294 um

Release run R8, release 1.2.1
=============================

Run R8 finished R7's layout with the one-corner ECO stage. Its clone
(``/work/r8``, commit 3c489e4) took R7's databases from synthesis to the
ECO stage by copy, and ``make repair-finish`` found them up to date by
input hash and ran the new stage, the finish and the views (04:02 to
04:45). The setup round at SS swapped one cell's threshold and rerouted its
nets; the hold round at FF put one BUFx2 before ``u_extrap.u_table``'s
``addr_in[5]`` (-1.8 ps) and rerouted its two nets, both without router
violations. The flow's final report read setup +9.9 / +169.8 / +242.6 ps
and hold +9.2 / +5.2 / +3.0 ps at SS / TT / FF. The views were committed
(b0bbdd7), and the sign-off command with ``--record`` and the own checks ran
side by side by hand, as ``make signoff`` runs them one after the other::

    SIGNOFF PASS oviedo_dss_repair: 30 passed; not applicable: frozen, antenna, levels, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    Own checks: 9 of 11 PASS; FAIL views, FAIL views-broken

Sign-off figures: setup ``func`` +9.88 / +163.7 / +242.0 ps and ``shift``
+19.2 ps at SS; hold +9.2 / +7.0 / +3.0 ps at SS / TT / FF in both modes;
standard-cell power 7.78 mW of 49.67 mW; IR drop 2.48%; 61,260 placed
cells; 301,574 um of wire. Mutants pass with the three survivors of 1.1,
and both faults of the repairs are caught. The ``views`` check fails on the
``fabric_rst_n`` setup arc at every corner and mode, 36 to 64 ps
pessimistic (Release run R7), and ``views-broken`` with it. Both stand in
``signoff/pending``. The verdict, figures and own checks are in
``r8_signoff.txt``.

Not run: ``signoff run --release`` on R8's build, one uninterrupted
``make signoff`` of a clean clone (about three hours), and ``make
hold-study`` and ``make clock-figures`` on the final database. The
committed ``eco_corner.tcl`` differs from R8's by a comment and a second
``read_spef`` that changed no timing, so ``make signoff`` at a later commit
reruns that stage.

Views check corrected on R8's models
====================================

The ``views`` failure of R7 and R8 was in the check, not in the models.
``tests/check_liberty.tcl`` took the first path that ``find_timing_paths``
returned for each port, edge and delay, and that command lists its paths
path group by path group. ``fabric_rst_n`` is the one input whose rising
paths end in two groups: the recovery checks of ``u_fabric_reset``'s two
registers (group ``asynchronous``, listed first, slack 3396.10 ps at SS
with the model's SDC and zero input delay) and the data input of
``u_ahb_bridge.capture_valid`` through one OA211 (group ``fabric_clk``,
slack 3331.67 ps). The flat side of the check read the first, 3396.10 ps.
The model's setup arc, 1.33 ps, gives 3331.67 ps, which is the worst of
both and the right figure for a top. The 36 to 64 ps that R7 and R8 listed
as pessimism was the recovery path's better slack against the data path's.

The check now asks for ``-sort_by_slack``, on both sides. Run on R8's
final database and committed models (a scratch clone of 9108d91 with the
change, R8's ``final`` and ``views`` folders copied in, ``make
repair-check-views VIEW_INPUTS=`` and ``make repair-check-views-broken
VIEW_INPUTS=``):

* ``views``: all six models pass, largest difference 2.49 to 2.56 ps
  (tolerance 5 ps), and the six numbered SDC pairs and the abstract pass.
* ``views-broken``: the damaged late model now also moves ``fabric_rst_n``'s
  setup arc 20 ps earlier, and the check must report every planted entry on
  the side that its move makes. It does: ``fabric_clk input fabric_rst_n
  rise max 5fF flat 3331.67 ps, model 3351.67 ps, late model 20.00 ps
  optimistic``.
* The check before the change, on the same damaged model, reads
  ``flat 3396.10 ps, model 3351.67 ps, late model 44.43 ps pessimistic``,
  so the damaged-model check stops with ``The check missed input
  fabric_rst_n rise max 5fF (optimistic)``. The new entry thus fails the old
  check and passes the new one.

``flow/scripts/views.tcl`` times output ports alone, where every path of
one call ends in the group of the clock that the output delay names, so the
models are unchanged and ``views/1.2.1`` stands as committed.

Release run R9, release 1.2.1
=============================

Two clean clones were built on this machine, each with 8 threads and an
empty ``HOME``.

* R9a, a clone of 9108d91 (the commit before the views check was
  corrected), ran ``make repair-finish`` from 05:55 to 07:49. Its synthesis
  netlist equals R8's but for the source paths in ``src`` attributes, and
  its placed, tree, routed, ECO, one-corner ECO and final databases, final
  DEF and netlist are byte-equal to R8's (which took R7's databases up to
  the ECO stage). R8's database thus rebuilds from committed files, and the
  one-corner stage's later edit (a comment and a second ``read_spef``)
  changed nothing.
* R9, a clone of f2738ef (views check corrected), ran one uninterrupted
  ``make signoff`` from 06:44 to 09:36, beside R9a and, from 08:02, the
  landing check. Stage ends: synthesis 06:46, placement 06:55, tree 07:03,
  route 07:34, ECO 08:07, one-corner ECO 08:32, finish 08:36, views 08:40,
  sign-off 09:09, own checks 09:36.

R9's final DEF, database and netlist are byte-equal to R8's, every file of
``views/1.2.1`` equals its rebuilt copy, and ``make repair-pictures``
redrew the layout and density pictures byte-equal to R7's
pictures. Verdict (``r9_signoff.txt``)::

    SIGNOFF PASS oviedo_dss_repair: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       18 of 18 items passed
    Own checks: 11 of 11 PASS

``record`` compares against the rows that R8's ``--record`` committed, so
R9's figures are R8's: setup ``func`` +9.88 ps at SS, hold +3.0 ps at FF,
power 49.67 mW with the SRAMs' estimate, 3.0157e+05 um of wire. The ``views``
check passes on all six models (largest difference 2.49 to 2.56 ps) and
``views-broken`` reports each of its planted entries, ``fabric_rst_n``'s
among them, on its side. The reset bounds pass at SS and FF in both modes.

``signoff run signoff/oviedo_dss_repair.toml --release -j 7`` on R9's
build in its clone at f2738ef (09:38 to 10:05)::

    SIGNOFF PASS oviedo_dss_repair: 31 passed; not applicable: frozen, antenna, levels

Not run on R9: ``make hold-study`` and ``make clock-figures`` through make
(their scripts ran by hand on R8's equal database, in the hold and clock
records).

Release run R10, release 1.2.1 with the flow's clock balance
============================================================

The tree stage of commit d3875e8 takes the tree builder's delay buffers out
and balances the tree up to its latest gated group (``runs/clocks.rst``,
Release 1.2.1). R10 was one ``make signoff`` in a clean clone of d3875e8
with 8 threads and an empty ``HOME``, from 12:00; stage ends: synthesis
12:02, placement 12:11, tree 12:24, route 12:56, ECO 13:31, one-corner ECO
13:47, finish 13:51, views 13:56, sign-off 14:20. Its placed database is
byte-equal to R9's, since no input of the stages up to placement changed.

The flow's reports on its databases (``func``, SS mean latency from the
register clock pins, setup and hold WNS):

.. list-table::
   :header-rows: 1

   * - Stage
     - R10
     - R9
   * - Tree, before routing (placement estimate)
     - 332.7 ps; setup -20.1, hold +9.7 / +7.2 / +5.0 ps; 2,982 repair
       buffers
     - 363.1 ps; setup -23.2, hold +8.4 / +7.1 / +5.0 ps; 3,324
   * - Routed
     - 324.0 ps; setup +7.9, hold -0.3 / -2.3 / -5.8 ps
     - 355.2 ps; setup +4.3, hold -19.3 / -9.0 / -8.1 ps
   * - After the one-corner ECO
     - 324.0 ps; setup +10.2, hold +4.5 / +5.0 / +3.0 ps; 3,325 repair
       buffers
     - 355.3 ps; setup +9.9, hold +9.2 / +5.2 / +3.0 ps

Verdict (``r10_signoff.txt``)::

    SIGNOFF FAIL oviedo_dss_repair (not signed off): 29 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels
    fail slew/func/TT: 90.497 ps (at most 60), u_hidden.neuron[2].u_neuron.products[2][4]$_DFF_P_/CLK; 7 of 6488 pins over

``rebuilt`` failed as it had to, since ``views/1.2.1`` still held R9's
views. ``clocks`` failed on one leaf: the buffer
``clkbuf_3_6__f_u_hidden.neuron[2].u_neuron.product_clk`` stands 50 um
from its seven product registers, where the builder put its branch point.
The placement estimate gave its pins under 50 ps, so the tree stage did not
split it; the routed net came out with 16.2 fF and 3.3 kohm against R9's
7.3 fF and 1.3 kohm for the same leaf, and 96.5 ps of slew at SS. Seven
leaves of this netlist lie more than 25 um from their driver. Every other
check passed, ``record`` among them (setup +10.18 ps, hold +3.01 ps, power
49.61 mW, 300,645 um of wire). The own checks were stopped once the cause
was known, and the tree stage of f56e42c splits such leaves too.

Release run R11, release 1.2.1
==============================

Commit f56e42c splits, at the tree stage, every leaf whose driver lies more
than 25 um from the centre of its registers (33 leaves split with 73
buffers, against 26 with 64). R11 was ``make signoff`` with 8 threads and
an empty ``HOME`` in a clone of f56e42c whose build held, by copy, R10's
patched sources, synthesis, floorplan and placement (placement byte-equal
to R9's); ``make signoff`` found those stages up to date by their input
hashes and ran from the tree stage at 14:20: tree 14:30, route 15:01, ECO
15:37, one-corner ECO 15:53, finish 15:56, views 16:02, sign-off 16:30, own
checks 16:53.

The flow's reports (``func``, SS mean latency from the register clock pins,
setup and hold WNS): tree stage 332.8 ps, setup -20.1, hold +9.7 / +7.2 /
+5.0 ps, worst clock-pin slew 49.6 ps, 2,963 repair buffers; routed 326.1
ps, setup +4.2, hold -6.8 / -10.3 / -13.1 ps, worst clock-pin slew 54.9 ps
and no pin over 60 ps; after the one-corner ECO setup +10.7, hold +5.5 /
+5.2 / +3.1 ps, 3,287 repair buffers.

Verdict of the sign-off command in ``make signoff`` (``r11_signoff.txt``)::

    SIGNOFF FAIL oviedo_dss_repair (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    Own checks: 11 of 11 PASS

``rebuilt`` failed because ``views/1.2.1`` at f56e42c held R9's views.
R11's views were then copied into ``views/1.2.1`` as ``make
repair-views-commit`` copies them (commit 3110f75; the abstract is
unchanged, the twelve models and twelve numbered SDCs change), and
``signoff run signoff/oviedo_dss_repair.toml --release -j 7`` on R11's
build, from a clone of 3110f75 (16:08 to 16:29)::

    SIGNOFF PASS oviedo_dss_repair: 31 passed; not applicable: frozen, antenna, levels

Figures: setup ``func`` +10.72 / +165.3 / +239.4 ps and ``shift`` +31.9 ps
at SS, hold +5.5 / +5.2 / +3.05 ps in both modes, mean ``core_clk``
arrival at SS 326.1 ps, power 49.61 mW with the SRAMs' estimate (7.72 mW
for the standard cells), IR drop 2.48%, 60,922 placed cells, 300,333 um of
wire, 0 router and DRC violations; ``record`` held them within 2% of the
committed rows. The reset bounds pass at SS and FF in both modes (+161.3
and +94.9 ps at SS). The ``views`` check passes on all six models (largest
difference 2.49 to 2.57 ps) and ``views-broken`` reports each planted entry on its
side.

The records of ``runs/clocks.rst``, ``runs/hold_study.rst``, ``make
sram-estimate`` and the layout and density pictures come from the scripts
of ``make clock-figures``, ``make hold-study``, ``make sram-estimate`` and
``make repair-pictures``, run by hand on R11's final database, DEF and
SPEF. ``make ci THREADS=4`` in a clean clone of 3110f75 with an empty
``HOME`` passed (16:44 to 17:10). Not run: an uninterrupted ``make
signoff`` of a clean clone of 3110f75.
