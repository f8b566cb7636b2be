OVIEDO-DSS releases
===================

Four releases of the seeder slice exist. Release 1.2.1 is the current one:
release 1.2 with two repairs, laid out anew with a clock tree that the flow
balances itself, and signed off on run R11 (section Release 1.2.1).
Release 1.2 is release 1.1 with a counter clear added in metal only,
signed off on run R5, and its timing models were
revised in run R6 (section Views revision of 1.1 and 1.2). Release 1.1 has
the function, ports, clocks, modes, outline and pins of release 1.0 and
takes back clock power and hold buffers that 1.0 spent, with spare cells
for later metal-only ECOs. A 1.28 GHz grade of release 1.2 was begun and
not built (section Release 1.3). Release 1.0 stays buildable from its own
commit, and releases 1.1 and 1.2 from commit 8cd9bb3.

Release 1.2.1 (run R11)
-----------------------

Changes
~~~~~~~

Two defects of release 1.2 are repaired. Nothing else changes in the
function, the ports, the registers or the latency (14 cycles).

* Throughput across events. An event could start only once its four-word
  weight copy had ended, and the copy for an event of bank set b waited
  until the first item of the previous event of b reached R12. So up to
  seven cycles were lost at a boundary that the throughput rule covers
  (for example a header alone, a 2 x 2 x 3 event and a 1 x 1 x 1 event). A
  bank set's context is now released when its event's first item enters
  the candidate register, the output layer's weights, bias and shift
  travel with the event from R5 and the threshold and extrapolation shift
  in the item flags, and the copy starts in the header's own cycle with
  the event free to start in the next. The interface specification
  (Throughput) gives the resulting bounds at the ports: the first stamp of
  an event comes no sooner than 6 cycles after its last beat, after its
  header, and after the first stamp of the previous event of its bank set.
* A transfer sampled in a fabric reset. A write whose address phase was
  sampled at the last ``fabric_clk`` edge of a fabric reset was carried
  out, and ``ahb_hreadyout`` fell between clock edges at the release. The
  raw ``fabric_rst_n`` now clears the address capture at every edge at
  which it is low, so such a transfer ends OKAY at the next edge and is not
  carried out (interface specification, Resets).

Both are patches on release 1.2's sources (``repair/throughput.patch``,
``repair/fabric_reset.patch``), applied by ``make repair-src`` to a copy in
``build/oviedo_dss_repair/src``; ``rtl/`` and the cases of 1.1 stay as they
are. The bench gains ``event_boundary`` and ``fabric_reset_edge``, each
failing on release 1.2 and on a planted fault (run record Repairs of
release 1.2). The configuration is ``signoff/oviedo_dss_repair.toml`` with
the specification's limits, and the block is laid out anew by release
1.1's stages (``make repair-finish``), with the repair's own mode and
hand-off SDCs in ``constraints/oviedo_dss_repair``. Its views are in
``views/1.2.1``. Pins, outline, floorplan and grid are 1.1's, so a top that
used 1.2 swaps the views; the netlist, the clock tree and the GDS are new.

The clock tree is balanced by the flow. The tree builder's delay buffers,
seven of them in a chain in front of the register tree, had set the mean
latency about 60 ps above the latest gated group; the tree stage now takes
them out and pads each branch only up to the latest gated group
(``runs/clocks.rst``, Release 1.2.1). The mean latency at SS is
326.1 ps, against 355.3 ps on run R9's layout and 1.1's 334.8 ps;
release 1.0's 312.5 ps, the limit that the plan set, is still missed by
13.6 ps. Run R9's layout rebuilds at commit f2738ef.

Two checks that were weaker than the documents claimed are restored or
listed:

* The reset bounds. The bound from ``core_rst_n`` to ``hit_tready`` and
  ``seed_tvalid`` runs through the reset synchronizer's clear arc, which
  OpenSTA times only when asked, so in 1.1 and 1.2 the two ports were never
  checked. The flow now times the clear arcs, ``make check-reset-bound``
  times both resets at SS and FF in both modes (the sign-off command does
  not), and 1.2.1's models carry the arc and its numbered SDCs the bound.
  The models and SDCs of 1.1 and 1.2 still lack them.
* The SRAMs' typical-only view. Setup at SS and hold at FF on paths through
  a macro are estimates. The walker has +13.3 ps at SS with the 10%
  derate and -91.4 ps with a derate founded on the kit's spread
  between corners (``make sram-estimate``; specification, Timing budget;
  integration notes, Known limits).

The ECO of release 1.2 (``eco/counter_clear.eco``, ``make eco-layout``,
``signoff/oviedo_dss_eco.toml``) is no longer part of ``make signoff`` or
the landing check. Its scripts stay in the tree and run at commit 8cd9bb3
(release run R6).

Status
~~~~~~

Run R11, ``make signoff`` in a clone of commit f56e42c with synthesis
and placement taken from run R10's clean-clone build, ran the tree stage
and every later stage, the views, the sign-off command and the eleven own
checks. The own checks all passed, among them the views check and the
reset bounds, and the sign-off command failed only ``rebuilt``, since the
committed views were still R9's. With R11's views committed (commit
3110f75), ``signoff run --release`` on R11's build ended ``SIGNOFF PASS
oviedo_dss_repair: 31 passed; not applicable: frozen, antenna, levels``,
with ``record`` holding the figures within 2% of the committed rows of
``runs/signoff.csv``. No clean clone of 3110f75 was built through an
uninterrupted ``make signoff``. The flow has a one-corner ECO stage after
the ECO stage, since sign-off times one corner a session and the flow's
three-corner sessions read a few paths better (run record, Release runs R7
to R11).

.. list-table:: Sign-off figures, release 1.2.1 (R11) against run R9's layout and 1.1 (R2)
   :header-rows: 1

   * - Figure
     - 1.2.1 (R11)
     - R9's layout of 1.2.1
     - 1.1 (R2)
   * - Setup ``func`` SS / TT / FF
     - +10.7 / +165.3 / +239.4 ps
     - +9.88 / +163.7 / +242.0 ps
     - +10.3 / +162.6 / +224.1 ps
   * - Setup ``shift`` SS
     - +31.9 ps
     - +19.2 ps
     - +70.5 ps
   * - Hold SS / TT / FF, both modes
     - +5.5 / +5.2 / +3.1 ps
     - +9.2 / +7.0 / +3.0 ps
     - +13.5 / +7.2 / +2.9 ps
   * - Reset bounds at SS (own check): ``hit_tready``, ``seed_tvalid``
     - +161.3 ps, +94.9 ps
     - +168.8 ps, +101.7 ps
     - not timed
   * - Clock latency at SS, mean (limit: lower than 1.0's 312.5 ps)
     - 326.1 ps, missed by 13.6 ps
     - 355.3 ps
     - 334.8 ps
   * - Standard-cell power, total
     - 7.72 mW, 49.61 mW
     - 7.78 mW, 49.67 mW
     - 7.71 mW, 49.6 mW
   * - IR drop
     - 2.48%
     - 2.48%
     - 2.43% / 2.50%
   * - Synthesized, placed cells
     - 57,787, 60,922 with taps
     - 57,787, 61,260 with taps
     - 57,395, 59,161 without taps
   * - Hold buffers (``make hold-study``)
     - 1,757
     - 2,117
     - 1,240


Release 1.3 (not built)
-------------------------

Release 1.3 is a speed grade of release 1.2 at 1.28 GHz (781.25 ps, 32 times
the bunch crossing), meant as a drop-in for 1.2 (specification, section
Speed grade at 1.28 GHz). It is not signed off and not yet a drop-in. No
views of it exist, and a top must keep using 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Speed grade
   * - ``core_clk``
     - 833.3 ps
     - 781.25 ps
   * - Latency
     - 14 cycles, 11.67 ns
     - 14 cycles, 10.94 ns
   * - Scan ports in ``func``
     - 333.3 ps (40% of the period)
     - 312.5 ps
   * - Crossing bound, both modes
     - 833.3 ps
     - 781.25 ps
   * - RTL
     - 1.1 with the counter clear
     - 1.2's, unchanged
   * - Configuration
     - ``oviedo_dss_eco``
     - ``oviedo_dss_1280`` (design file ``grade/design.json``)

The grade's mode, hand-off and model SDCs (``constraints/oviedo_dss_1280``)
differ from 1.2's in those lines alone. Its bench runs all ten cases at
0.7812 ns with a latency of 14 cycles and a throughput of 1000 permille
(``signoff run signoff/oviedo_dss_1280.toml --only lock,design,bench``,
part of the landing check).

Status: placed trial T1, with planned clock arrivals for the hit banks, the
two shift registers and the neuron sums, passed the gate of +19 ps in every
path class (worst +22.4 ps, walker). Trial T2 built the tree with those
arrivals and repaired it to about -2 ps at SS, trial T3 planned the
feature copies, products and seed word as well and met every class on the
repaired tree (worst +3.4 ps), and trial T4's global route had no overflow
and read -0.5 ps at SS after repair. A scratch trial (T5) routed it
without violations, and its ECO stage stopped on a router error. The full
build has not been run in the repository flow, and ``make signoff`` leaves the grade out. The trials are in the
run record Speed grade at 1.28 GHz.

Release 1.2 (run R5)
--------------------

Change
~~~~~~

From 1.2 on, a write to a counter's address (``CNT_EVENTS`` to
``CNT_SEEDS``) clears that counter, whatever the data, and ends with OKAY.
The clear acts in the core cycle in which the core takes the write, and it
wins over a count in the same cycle. Until now the counters could be
cleared only by the core reset, which also returns every setting to its
reset value, so per-run counts needed a full reload of the settings.

The change is made the way a released block is changed. Release 1.1's RTL,
design file, model, cases and testbench stay as they are, and ``make``
rebuilds 1.1's database. One 1.1 flow script changed, for repeatability
alone: scan stitching removes the ``scan_out`` tie cells in name order
(Known limits, below). The 1.1 databases that R4 and R5 rebuilt with it
have the same final DEF as R3's, and the same hand-off views. The RTL,
interface specification, model, case generator and testbench change is ``eco/counter_clear.patch``, which
``make eco-src`` applies to a copy in ``build/oviedo_dss_eco/src``. The
layout change is ``eco/counter_clear.eco``, a netlist patch on 1.1's routed
database that takes 52 spare cells and moves 198 input pins of existing
cells onto the nets that they drive. ``eco/plan_counter_clear.py`` writes it
from 1.1's final netlist. ``make eco-layout`` applies it, routes the changed
nets on M2 to M6 among every other wire, which the detailed router checks
against and moves only where a violation needs it, and writes the ECO's
database, GDS, netlist and SPEF. The ECO's own sign-off configuration is
``signoff/oviedo_dss_eco.toml``, with the same limits, a ``[frozen]`` table
against 1.1's final database and goals of no added, removed, resized or
moved cell.

Status
~~~~~~

Release run R5, one uninterrupted ``make signoff`` of a clean clone of
commit bf3d784, rebuilt 1.1 and the ECO and ended ``SIGNOFF PASS`` on both
configurations (31 and 32 checks passed), ``frozen`` among them for the
ECO, with all 18 own checks passing; ``--record`` on its build and
``--release`` then passed both (run record Release run R5). 95 nets changed
their wiring: the 93 of the patch, ``net1497``, which the router moved, and
``scan_en_leaf_96``, routed again for a pin that had lost its access points.
Masks changed: M1 to M6 and V1 to V5. The ECO was developed on run D2 (run
record Counter clear ECO, section Run D2). Release run R3 failed only
``rebuilt``, because the flow did not yet repeat; R3, R4 and R5 have
byte-equal final DEFs of 1.1 and of the ECO, so the R5 column stands for
all three. D2's figures, from the other result of the unrepaired flow, and
R2's are beside.

.. list-table:: ECO targets, sign-off's figures; start = 1.1 of the same build
   :header-rows: 1

   * - Figure
     - Start (1.1, R5)
     - 1.2 ECO (R5)
     - 1.2 ECO (D2; start +9.60 SS)
     - R2 (1.1 release)
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 
   * - Nets rerouted (``nets_rerouted``)
     - 
     - 95: 52 new, 41 that gained or lost pins, 2 neighbours
     - 95
     - 
   * - Setup ``func`` SS / TT / FF (ps)
     - +10.28 / +162.0 / +224.1
     - +10.25 / +162.5 / +222.5
     - +9.58 / +164.2 / +224.1
     - +10.3 / +162.6 / +224.1
   * - Setup ``shift`` SS (ps)
     - +70.5
     - +56.3 (the clear's paths)
     - +55.5
     - +70.5
   * - Hold SS / TT / FF, both modes (ps)
     - +13.47 / +7.17 / +2.862
     - +13.46 / +7.15 / +2.865
     - +13.46 / +7.15 / +2.865
     - +13.5 / +7.2 / +2.9
   * - Port-register skew (ps)
     - 48.94
     - 48.92
     - 48.92
     - 
   * - IR drop (estimate), power
     - 2.50%, 49.60 mW
     - 2.50%, 49.60 mW
     - 2.50%, 49.60 mW
     - 2.50%, 49.6 mW
   * - Wire length (um)
     - 300,294
     - 301,854
     - 301,852
     - 300,294
   * - Masks changed
     - 
     - M1 to M6 and V1 to V5; V6 to V9 and M7 to M9 unchanged
     - the same
     - 

Every ECO target holds in R5: no cell added, removed, moved or resized;
setup at SS 0.03 ps and hold at SS and TT 0.01 to 0.02 ps below the start,
within the 0.5 ps allowed; hold at FF and the port-register skew slightly
better; IR drop 2.50%, under 3%.

Other checks, on D2 and again in R3 to R5: bench on the patched RTL (ten
runs), coverage and mutants pass (lines 98.65%, branches 97.62%, the three survivors of 1.1);
``make eco-csr-test`` passes and fails on the count-wins fault; ``make
eco-patch-broken`` refuses ten bad patches. The D1 sign-off of try 5
(``runs/eco_d1_signoff.txt``) is kept as the record of the held-wiring
method that failed on corner spacing.

Known limits found in 1.2 work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ECO's other wires are not held as special wiring, as first planned:
  the detailed router does not check corner spacing against such wiring,
  and the held method never routed clean (run record Counter clear ECO,
  section Run D2). The router now sees every wire as a regular net and may
  move a neighbour where a violation needs it; two neighbours moved, and
  ``nets_rerouted`` (95) counts them. M7 to M9 are compared against the
  start by ``frozen`` and by the stage's own GDS comparison.
* Up to commit 3e52ff4 the flow did not repeat exactly from the same
  inputs: D2 and D4 agreed with each other, R2 and R3 with each other, and
  their Liberty models differed by up to 5.3% on seven ``scan_in`` port
  capacitances, over ``rebuilt``'s 1% bar. Scan stitching removed the
  ``scan_out`` tie cells in the order of their handles' heap addresses, and
  the ids that the next new cells took, and then track assignment, followed
  (run record Cause of the run-to-run variation). The cells are now removed
  in name order: two builds of 3e52ff4 in different clones and
  environments, and R5's build of bf3d784, were byte-equal. Other orders that follow addresses inside
  the tools were not searched for.
* ``make THREADS=N`` on the command line used to reach the routing stages,
  since ``OPENROAD`` was expanded when the Makefile was read; it is now
  expanded at use, so those stages and the ECO layout run on 8 threads
  whatever ``THREADS`` is.
* The numbered port SDCs of 1.2 take the reference register that
  ``at_mean_arrival`` finds with the SPEF read before the SDC. Read the other
  way round, it picks another register, and the core port budgets move by
  up to 6 ps.
* Up to the views revision below, at 20 and 50 fF both the late and the
  early models read up to 12 ps faster than the flat block, because the load
  sat at the output buffer without the wire to the pin, and above 5 fF the
  check held the early model to the late one, not to the flat block.

Views revision of 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models of releases 1.1 (``views/``) and 1.2 (``views/1.2/``) were
written again from the unchanged final databases (run record Timing models
against the flat block at high loads). Each output table is now timed on
the flat block at each load of its index, the latest arrival and slew for
the late model and the earliest for the early one, and the output pins carry
no capacitance, so the index is the load outside the block. The check holds
both models to the flat block at 5, 20 and 50 fF in both directions within
5 ps, and fails on R5's former models.

.. list-table:: Worst model minus flat block at SS, late / early (ps)
   :header-rows: 1

   * - Views
     - 5 fF
     - 20 fF
     - 50 fF
   * - 1.1, before
     - -1.73 / +0.00
     - -5.47 / -0.56
     - -11.98 / -1.49
   * - 1.1, revised
     - -0.14 / +0.02
     - -0.11 / +0.69
     - -2.18 / +0.69
   * - 1.2, before
     - -1.24 / +0.01
     - -4.32 / -0.22
     - -9.60 / -0.61
   * - 1.2, revised
     - -0.16 / +0.01
     - -0.13 / +0.07
     - -0.77 / +0.27

A negative late or positive early figure is optimistic. What is left at
50 fF comes from linear interpolation between the index points at 46.08 and
92.16 fF. A top sees the arcs grow by up to 12.05 ps at 50 fF in 1.1 and
9.60 ps in 1.2. The abstracts, the hand-off SDCs, the setup and hold arcs
and the input capacitances are unchanged. The views flow now takes every
SDC by variable, and the numbered check compares each pair with the
configuration's own mode SDC and fails on a port SDC at another core
period.

Run R6, one uninterrupted ``make signoff`` of a clean clone of commit
8cd9bb3, rebuilt both releases with the revised views and ended ``SIGNOFF
PASS`` on both configurations with every own check passing. Its final DEFs
are byte-equal to R5's and its sign-off figures equal R5's (run record
Release run R6, views revision).

Release 1.1
-----------

Release 1.1 is commit 78ae1d9. Its design and flow are those of commit
5e19319, commit cec4806 adds the views of run R2 and 78ae1d9 the
``runs/signoff.csv`` that R2 recorded. Later commits add records and
documents only.

Changes from 1.0
~~~~~~~~~~~~~~~~

* Scan chains follow the clock tree. 1.0 stitched them by location before the
  tree existed, and 3,144 of its 4,375 hold buffers sat on QN-to-SI hops
  between leaf nets. The chains are now reordered after the tree, so that
  each visits one leaf net after another (``runs/hold_study.rst``).
* The clock tree is built for power. ``BUFx10`` replaces ``BUFx12f`` with
  ``BUFx16f`` roots, the first three levels are ``BUFx16f``, the leaves
  ``BUFx8``, and the builder's delay buffers in front of clock gates
  ``BUFx2`` (``runs/clocks.rst``).
* The six counters and the seed output register sit behind clock gates
  (96 gates in place of 89). Their function and every cycle at the ports are
  unchanged. The gates moved ABC's mapping of the whole slice by 0.4%, so the
  floorplan holds release 1.0's core, now at 52.2% starting utilization.
* 115 groups of spare cells (805 cells, 85.5 um2, 1.0% of the standard-cell
  area) lie on a grid over the core, tied and outside the chains
  (integration notes, section Spare cells).
* The ECO stage repairs setup up to a 10 ps margin and resizes the clock
  buffers above a port register that lies more than 35 ps after the mean.
* The Liberty models come as a late and an early library per mode and
  corner, both checked against flat timing.
* The abstract, the Liberty models and the hand-off SDCs are committed in
  ``views/``, and ``[[rebuilt]]`` holds them to the build.
* A delay target for ABC was tried in three placed trials and not taken,
  since each lost placed margin at SS (``runs/abc_trial.rst``).

Figures
~~~~~~~

Both columns are sign-off's figures of the clean-clone runs R1 (1.0) and R2
(1.1), except where the row names an own check or record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R1)
     - 1.1 (R2)
   * - Setup ``func`` SS / TT / FF (ps)
     - +7.3 / +157.8 / +227.1
     - +10.3 / +162.6 / +224.1
   * - Setup ``shift`` SS / TT / FF (ps)
     - +110.3 / +326.5 / +445.6
     - +70.5 / +291.9 / +410.9
   * - Hold SS / TT / FF, both modes (ps)
     - +4.0 / +5.6 / +1.8
     - +13.5 / +7.2 / +2.9
   * - Hold buffers (``make hold-study``)
     - 4,375
     - 1,240
   * - Placed cells without taps
     - 62,009
     - 59,966, of them 805 spares (59,161 without)
   * - Synthesized cells
     - 57,011
     - 57,395
   * - Clock gates
     - 89
     - 96
   * - Clock tree cells, gates included (``make clock-figures``)
     - 1,032
     - 1,020
   * - Core clock latency at SS, mean (spread)
     - 312.5 (56.6) ps
     - 334.8 (84.2) ps
   * - Worst clock pin slew at TT (limit 60 ps)
     - 57.8 ps
     - 46.8 ps
   * - Standard-cell power at TT on ``workload``
     - 9.30 mW
     - 7.71 mW
   * - of it clock tree, registers, logic
     - 3.75, 3.14, 2.41 mW
     - 2.63, 2.74, 2.34 mW
   * - SRAM power (estimate)
     - 41.89 mW
     - 41.89 mW
   * - Total power (estimate)
     - 51.19 mW
     - 49.60 mW
   * - IR drop VDD / VSS (estimate)
     - 2.45% / 2.52%
     - 2.43% / 2.50%
   * - SLVT share (``make check``)
     - 18.7%
     - 18.5%
   * - Starting utilization (``make check``)
     - 51.6%
     - 51.8%
   * - Die
     - 185.76 x 124.47 um = 23,122 um2
     - the same
   * - Latency, throughput
     - 14 cycles, 1000 permille
     - the same

Sign-off
~~~~~~~~

Run R2 built release 1.1 in a fresh clone with an empty ``build/`` at 8
threads (the run record, Release run R2, says which flow commits reached the
clone during the build and before which stage). On the finished build of
commit cec4806:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna,
       levels``, 40 minutes, every stage up to date by its input hashes
   * - ``signoff run --record``
     - ``SIGNOFF PASS oviedo_dss: 30 passed; not applicable: frozen,
       antenna, levels, record``, which wrote ``runs/signoff.csv``
   * - ``signoff run --release`` (commit 78ae1d9)
     - ``SIGNOFF PASS oviedo_dss: 31 passed; not applicable: frozen, antenna,
       levels``, 16 minutes
   * - Own checks
     - four-state, scan shift on the routed netlist (16 chains), floorplan,
       scan and spare cells, routing bands, abstract and six late and six
       early Liberty models: pass; each damaged copy fails

Rebuilding
~~~~~~~~~~

.. code-block:: sh

   git clone REPOSITORY oviedo_dss
   cd oviedo_dss
   git checkout 78ae1d9
   make signoff THREADS=8
   signoff run signoff/oviedo_dss.toml --release -j 8 --out build/signoff/release

``make signoff`` takes about two and a half hours on 8 threads. The thread
count must stay at 8 for the figures to repeat. The detailed router can
still differ by a few vias from one build to the next.

Views
~~~~~

``make views`` writes the hand-off views into ``build/oviedo_dss/views/``,
and ``make views-commit`` copies the abstract, the twelve Liberty models and
the four hand-off SDCs into ``views/``. Each names its generator in its first
line. The GDS, the netlist with scan and the SPEF are built, not committed.
The OVIEDO-DSS integration notes (section Views) say what each holds.

Known limits
~~~~~~~~~~~~

* The SRAMs have a typical timing view only, timed under a 10% derate at
  every corner, so every path through a macro is an estimate. So are the
  power and IR drop figures, which take the SRAM power from the fakeram
  Liberty and from the specification's per-macro figures.
* The clock tree's latency rose by 22 ps at SS (mean 334.8 against 312.5 ps)
  and its spread from 56.6 to 84.2 ps. The plan asked for lower latency and
  lower clock power. Three trees that kept the latency (BUFx12f with larger
  clusters, BUFx10 with BUFx16f roots, and the chosen one with a BUFx16f
  trunk) saved 0.2 to 0.8 mW of the clock network's power, and only the
  weaker buffers brought the standard cells under 8.4 mW (clock record).
  The latency is set by the subtrees below the 96 clock gates.
* Chain ends lie where their leaf nets are. The ECO stage resizes the clock
  buffers above a late port register, but an early one is not moved (the
  earliest is 35.1 ps before the mean at SS, against sign-off's 41.7 ps).
* The early Liberty models are the late tables moved by the spread between
  the earliest and the latest arrival at each output, checked against flat
  timing at the 5 fF load only. Neither model carries derates.
* The hand-off port SDCs call ``at_mean_arrival`` from the sign-off
  command's SDC library (``source /opt/signoff/sdc.tcl``). A top without
  that installation must give the reference registers itself (integration
  notes, section Port timing).
* The hand-off SDCs split the mode SDCs in two parts. ``make views``
  refuses to write them unless each pair gives exactly the commands of its
  mode SDC.
* The abstract's M7 obstructions end exactly at the band edges.
* Margins stay small: +10.3 ps of setup at SS, +2.9 ps of hold at FF.
* 59,161 cells are placed besides the spares (without taps), 14% above the
  planned 52,000.
* Three mutants survive the testbench, the same three as in 1.0 (OVIEDO-DSS
  verification notes, section Mutants).
* The floorplan measures the cells by their LEF areas and starts at 52.2%;
  the floorplan check counts the synthesized area and reads 51.8%.

Release 1.0
-----------

Release 1.0 is the seeder slice as run F4 built it: the flat ``oviedo_dss``
block on ASAP7 at 1.2 GHz with eight hidden neurons (HIDDEN = 8), eight SRAM
macros, 16 scan chains and the reserved M7 bands open. Its design and flow
are those of commit dc4a9ec. Commit c3c2688 adds the records of F4, among
them ``runs/signoff.csv``, and is the commit that was built and signed off
from a clean checkout.

Sign-off
~~~~~~~~

A fresh clone of commit c3c2688, with an empty ``build/``, was built by
``make signoff THREADS=8`` (run R1). That rebuilt every stage from synthesis
to GDS and the views, ran the sign-off command and then every own check.
``signoff run signoff/oviedo_dss.toml --release`` followed on the same
build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``
     - ``SIGNOFF PASS oviedo_dss: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels`` (no locked limits beside the clone)
   * - ``signoff run --release``
     - ``SIGNOFF PASS oviedo_dss: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
   * - Own checks
     - four-state, scan shift on the routed netlist, floorplan and scan,
       routing bands, abstract and six Liberty models: pass; each damaged
       copy fails

The figures of R1 are those of the README's results table. Every stage up
to the global route repeated F4 exactly. The detailed router did not quite,
so R1's figures lie within 0.5 ps and a few vias of F4's, well inside what
``record`` allows against ``runs/signoff.csv`` (the run record, Release run
R1, compares them).

Rebuilding
~~~~~~~~~~

Every view is rebuilt from a clean checkout with the installed tools alone:

.. code-block:: sh

   git clone REPOSITORY oviedo_dss
   cd oviedo_dss
   git checkout c3c2688
   make signoff THREADS=8
   signoff run signoff/oviedo_dss.toml --release -j 8 --out build/signoff/release

``make signoff`` takes about two and a half hours on 8 threads (156 minutes
in R1). Detailed routing reported 12.3 GB of memory at its peak. The second
command runs the sign-off command again with the release bars, into its own
folder. The thread count must stay at 8 for the figures to repeat, because the placer, the router and the repair steps divide their
work by thread. Even so the detailed router can differ by a few vias from
one build to the next.

Views
~~~~~

``make views`` writes the hand-off views into ``build/oviedo_dss/views/``.
None of them was committed in 1.0. The OVIEDO-DSS integration notes (section Views)
say what each holds.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``oviedo_dss.gds``
   * - Abstract LEF
     - ``oviedo_dss.lef``
   * - Liberty timing models
     - ``oviedo_dss_func_SS.lib``, ``oviedo_dss_func_TT.lib``,
       ``oviedo_dss_func_FF.lib`` and the same three for ``shift``
   * - Netlist with scan
     - ``oviedo_dss.v``
   * - Parasitics
     - ``oviedo_dss.spef``
   * - Constraints
     - ``oviedo_dss_func_ports.sdc``, ``oviedo_dss_func_internal.sdc``,
       ``oviedo_dss_shift_ports.sdc``, ``oviedo_dss_shift_internal.sdc``

``make check-views`` holds the abstract's reserved bands open and each
Liberty model to the flat block's timing at its corner, and
``make check-views-broken`` shows both checks failing on damaged copies.
Both are part of ``make signoff``.

Limits
~~~~~~

Release 1.0's release run holds against the limits of its own commit, whose
die-area goal was 24,645 um2 and whose testbench was not among the locked
files. The limits locked since then hold the die to 1.0's outline (at most
23,122 um2) and lock the testbench. They apply from release 1.1 on. Run
against them, 1.0's commit fails the lock comparison, because its copy of
the limits differs, although its die of 23,122 um2 meets the new goal.

Known limits
~~~~~~~~~~~~

* The SRAMs have a typical timing view only, timed under a 10% derate at
  every corner, so every path through a macro is an estimate. So are the
  power and IR drop figures, which take the SRAM power from the fakeram
  Liberty and from the specification's per-macro figures.
* The Liberty models carry the late clock-to-output time only, as OpenROAD's
  ``write_timing_model`` writes them. Hold at the receivers of the outputs
  must be timed at the top on the netlist and SPEF.
* The hand-off SDCs split the mode SDCs in two parts. ``make views``
  refuses to write them unless each pair gives exactly the commands of its
  mode SDC.
* The abstract's M7 obstructions end exactly at the band edges, which costs
  a top router about one track beside each band.
* Margins are small: +7.3 ps of setup at SS, +1.8 ps of hold at FF and
  2.2 ps of clock slew at TT. A top that adds load or wire at the ports
  should time the slice flat.
* 62,009 cells are placed (without taps), 19% above the planned 52,000.
* Three mutants survive the testbench. The OVIEDO-DSS verification notes
  (section Mutants) say why no test at the ports tells them apart.
* The die-area goal of the limits still carries the outline of HIDDEN = 6
  (24,645 um2). The release's die is 23,122 um2.
