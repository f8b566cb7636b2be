OVIEDO-DSS integration notes
============================

The slice is delivered as a hard macro for the track-trigger processor, one
instance per fibre-tracker sector. This document lists what the processor's
top level needs to place, connect and time it.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make finish``
     - Streamed from the final database with the kit's layer map, macros
       included
   * - Abstract LEF
     - ``make views``
     - Pins, obstructions on M1 to M7, M8 and M9 supply pins; the reserved
       M7 bands are left open
   * - Liberty
     - ``make views``
     - One file per corner, each written in a session of its own
   * - Netlist
     - ``make finish``
     - Scan-inserted, flat
   * - SPEF
     - ``make views``
     - One file per corner
   * - SDC
     - ``constraints/``
     - ``func.sdc`` and ``shift.sdc``

Ports and pins
--------------

Pins are placed by edge, as the data flows: the hit stream on the west edge,
the seed stream on the east edge, and the AHB port, scan, clocks and resets on
the north edge. The south edge has no signal pins. Port timing is in the
interface specification and in the constraints.

``scan_en`` must be low in functional operation. ``ahb_hburst`` and
``ahb_hprot`` are not used.

Clocks and resets
-----------------

``core_clk`` (1.2 GHz) and ``fabric_clk`` (300 MHz) are asynchronous to each
other, and every crossing inside the slice is synchronized. Both clocks must
run while either reset is asserted. Each reset may be asserted at any time
and must stay low for at least two ``fabric_clk`` cycles. The hit and seed
ports are timed from the mean clock arrival at their registers, so the top
level's budgets of 290 ps (hit stream) and 420 ps (seed stream) hold when the
slice's clock pin is driven at the same insertion delay as the neighbouring
blocks.

Power and routing
-----------------

The supplies ``VDD`` and ``VSS`` are pins on the M8 and M9 mesh. Signal routing
inside the slice uses M1 to M7. One third of the M7 tracks is kept free, as
evenly spaced vertical bands across the whole block, for the sector-to-sector
trigger buses that cross the slice. The bands carry M7 routing blockages in
the layout and are open in the abstract LEF, so the top-level router may use
them.

For static IR drop the slice assumes 1.5 mW for each 256 x 32 macro and 3 mW
for the 64 x 256 and 256 x 64 macros, and a limit of 3% per rail for the block
alone. The processor's own share of the drop adds to the slice's.
