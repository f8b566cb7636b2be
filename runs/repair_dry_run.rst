Repaired release, dry run RD1
=============================

The repaired release (``oviedo_dss_repair``) is release 1.2's sources with
the patches of ``repair/``, laid out anew with release 1.1's stages. Run RD1
built it with no patch in ``repair/``, so its RTL is release 1.2's, in the
worktree of commit de702a9 at 8 threads (``make repair-place`` and each
later ``make repair-*`` stage in turn), beside another team member's runs
on the same host. It is a trial of the flow, not a release run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - Synthesis
     - 2
     -
     -
     - 57,606 cells
   * - Placement
     - 13
     - +4.3
     -
     - TNS 0, 61,038 instances with taps and macros
   * - Clock tree
     - 13
     - -0.4
     - +8.3 / +5.0
     - 850 + 61 hold buffers
   * - Global route, after repair
     - 41 with detailed route
     - -11.2
     - +11.5 / +5.0
     - no overflow
   * - Detailed route
     - (above)
     - +0.4
     - -15.6 / -7.8
     - 0 violations, 297,244 um of wire
   * - ECO stage, ``func`` round
     - 20
     - +10.8
     - +2.2 / -0.7
     - 38 new or resized cells, 74 nets rerouted, 0 violations
   * - ECO stage, ``shift`` round
     - 21
     - +10.8
     - +3.0 / -0.6
     - 4 hold buffers, 8 nets rerouted, 0 violations
   * - Finish
     - 1
     -
     -
     - 59,835 standard cells without taps and fillers, 12,477 um2

Setup and hold are the stage reports of the flow on extracted parasitics
from detailed routing on, and on global-route parasitics before it. Release
1.1 read +0.8 ps of setup and -0.8 / -10.3 ps of hold at SS / FF after
detailed routing in R5, and +10.3 ps and +2.9 ps after its ECO stage.

The ECO stage stopped on RSZ-0074
---------------------------------

The first ``make repair-eco`` stopped in the ``func`` round's first setup
repair, after resizing one cell::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _097606_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver _097466_/Y
    [WARNING RSZ-0075] makeBufferedNet failed for driver _097607_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_extrap.extrap_shift\[0\]$_DFF_P_/QN' and net '_001587_' at grid
      (74385, 53295): found route to 1 pins, expected 2

This is the error that stopped trial T5 of the 1.28 GHz grade. The ECO
stage is a new session on the routed database, so the global router's
routes come from the guides stored in it. Those routes are sound: for
``_001587_`` they join both of its grid cells on M1 to M3, and the router
puts its three pins in those two cells (``grt::write_segments``,
``grt::write_pin_locations``). The resizer still cannot build a buffer tree
from them. Called on the drivers of 150 nets spread over the block right
after ``global_route -start_incremental``, ``rsz::rebuffer_net`` gave
RSZ-0075 on all 150, in the ECO stage's session, on the database of the
global route before detailed routing, and after a new ``global_route`` in
the session, which routes nothing on a routed database. In the route
stage, whose repair follows the global route of the same session, the same
moves inserted 40 buffers. So every buffering move of the ECO stage fails,
mostly with a warning, and stops the session on some nets. Release 1.1's
ECO stage runs the same commands on the same kind of database, so it most
likely got through because its setup repair never tried a buffering move on
such a net (its logs were not at hand to confirm this). T5 had found that ``-skip_buffering`` is not
enough, since the cloning and load-splitting moves build the tree as well.

A setup repair with the moves ``unbuffer``, ``vt_swap``, ``sizeup`` and
``swap`` alone (``-sequence``) ended at +11.1 ps at SS in the session on
RD1's routed database, with one threshold swap, where the full move list had
stopped. That change was not taken into the flow's ECO stage. The ECO stage
of the repaired release's own build (run R7) got through with the full move
list, and a later one-corner setup round on that build stopped on RSZ-0074
with those four moves as well, and ran with ``vt_swap`` and ``sizeup``
alone (release record, Release runs R7 and R8).

The first run of the ``shift`` round was stopped by a SIGTERM from outside
the flow while it read its own SPEF back, and make removed its database. The
round was run again by hand from the ``func`` round's database, with the
recipe's two commands and settings, and the later stages through make.

Where the layout misses
-----------------------

Two figures of the flow's final report miss the specification's bars, and
both come from the new layout, not from the sources:

* Hold at FF is -0.6 ps from ``u_features.r1_raw[2][12]`` into the scan
  input of ``u_enum.r0_x0[14]``, timed in both modes. Each round repaired
  it to +3.0 ps in its session (the ``shift`` round with 4 hold buffers),
  and each time the rerouting of the repaired nets took 3.6 ps back, which
  is more than the rounds' hold margin of 3 ps.
* The latest register on a port path at SS,
  ``u_hidden.neuron[2].u_neuron.weights[44]`` (the end of a scan chain),
  is 45.9 ps after the mean against 41.7 ps. The ECO stage took it from
  55.2 ps by resizing the two buffers above it.

Sign-off
--------

``signoff run signoff/oviedo_dss_repair.toml -j 7`` on RD1's build (02:45 to
03:17, beside the views checks) ended::

    SIGNOFF FAIL oviedo_dss_repair (not signed off): 27 passed; failed: slack, clocks, rebuilt, record; not applicable: frozen, antenna, levels
    fail hold/func/FF: -0.00055 ns (at least 0), u_features.r1_raw[2][12]$_DFF_P_/QN to u_enum.r0_x0[14]$_DFFE_PP_/SI
    fail port_skew/func/SS/core_clk: 0.045893 ns (at most 0.041665), u_hidden.neuron[2].u_neuron.weights[44]$_DFF_P_/CLK

``slack`` and ``clocks`` fail on the two misses above, with the flow's
figures. ``rebuilt`` cannot run, since ``views/1.2.1/`` holds no views yet,
and ``record`` has no row for the configuration in ``runs/signoff.csv``.
Both wait for a build that passes. Every other check passed, among them
equivalence, the bench and gate-level simulation, DRC, LVS, routing, IR
drop and both faults on the repair's targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - RD1
     - Release 1.1 (R6)
   * - Setup at SS, ``func``
     - +10.8 ps
     - +10.3 ps
   * - Hold at FF / SS
     - -0.55 / +3.0 ps
     - +2.9 / +13.5 ps
   * - Port-register skew at SS
     - 45.9 ps
     - within 41.7 ps
   * - Clock latency at SS, mean
     - 344.6 ps
     - 334.8 ps
   * - IR drop
     - 2.50%
     - 2.50%
   * - Wire length
     - 297,217 um
     - 300,294 um
   * - Power (SRAMs estimated)
     - 49.5 mW
     - 49.6 mW

The own checks of ``make signoff`` were run one by one on the same build
(``make own-<check>``): fourstate, scanshift, floorplan, routing,
routing-broken, views, views-broken, csr-test and csr-broken passed, all nine. The landing check's
steps on the placed database passed as well: ``repair-check``,
``repair-check-broken``, ``repair-scanshift``, ``repair-scanshift-broken``,
``repair-early`` and the function line of ``oviedo_dss_repair``.

Not run
-------

* ``make signoff`` and ``make ci`` as whole targets, and the build from a
  clean checkout. The stages were run one make target at a time in a
  worktree, and the ECO stage's ``shift`` round by hand once.
* Release 1.1 and the 1.2 ECO with the changed ECO script.
* ``--record`` and ``--release``, and the commit of the views.
* Hold buffer count and the clock figures of the final database.
