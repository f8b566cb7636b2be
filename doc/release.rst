OVIEDO-DSS release 1.0
======================

Release 1.0 is the seeder slice as run F4 built it: the flat ``oviedo_dss``
block on ASAP7 at 1.2 GHz with eight hidden neurons (HIDDEN = 8), eight SRAM
macros, 16 scan chains and the reserved M7 bands open. Its design and flow
are those of commit dc4a9ec. Commit c3c2688 adds the records of F4, among
them ``runs/signoff.csv``, and is the commit that was built and signed off
from a clean checkout.

Sign-off
--------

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
----------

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
-----

``make views`` writes the hand-off views into ``build/oviedo_dss/views/``.
None of them is committed. The OVIEDO-DSS integration notes (section Views)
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

Known limits
------------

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
