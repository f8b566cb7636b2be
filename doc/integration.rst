OVIEDO-DSS integration notes
============================

The slice is delivered as a hard macro for the track-trigger processor, one
instance per fibre-tracker sector. It is a flat ASAP7 block of 185.76 by
124.47 um with eight SRAM macros inside. Hits enter on the west edge, seed
words leave on the east edge, and the AHB port, scan, clocks and resets are
on the north edge. This document gives what the processor's top level needs
to place, connect, power and time it, and to test it.

Release 1.1 keeps the outline, the pins and their order, the reserved M7
bands and the supply grid of release 1.0, so a top built around 1.0 places
1.1 unchanged. What changed for the top is the timing of the clock pins
(section Insertion delay), the early Liberty models (section Timing models)
and the spare cells (section Spare cells).

Views
-----

``make views`` writes every view from the final database into
``build/oviedo_dss/views/``. ``make views-commit`` copies the abstract, the
timing models and the constraints of a release into ``views/`` of the
repository. Each of these files names its generator in its first line.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``oviedo_dss.gds``
     - Streamed from the final database with the kit's layer map, macros
       included
   * - Abstract LEF
     - ``oviedo_dss.lef``
     - Signal pins, supply pins on M8 and M9, obstructions on M1 to M6 and
       on M7 outside the reserved bands
   * - Liberty
     - ``oviedo_dss_func_SS.lib`` and ``oviedo_dss_func_SS_early.lib``, and
       the same pair for each other mode (``func``, ``shift``) and corner
       (SS, TT, FF)
     - Late and early timing models written from the routed block, one
       session for each mode and corner (see Timing models below)
   * - Netlist
     - ``oviedo_dss.v``
     - Flat, with the scan flip-flops, the stitched chains and the clock
       trees
   * - SPEF
     - ``oviedo_dss.spef``
     - Extracted from the final database
   * - SDC
     - ``oviedo_dss_func_ports.sdc``, ``oviedo_dss_func_internal.sdc`` and
       the same pair for ``shift``
     - The port part (clocks, drivers, loads, budgets) and the exceptions
       inside the block. Each pair gives the same commands as the block's
       own constraints of that mode.

Timing models
~~~~~~~~~~~~~

Each mode and corner has a late and an early model of the cell
``oviedo_dss``. The late one is what OpenSTA's ``write_timing_model``
writes, and it holds the latest clock-to-output and input-to-output times.
The writer keeps one delay per arc, so the early model is a copy whose output
tables hold the earliest times instead. Both carry the same setup and hold
checks at the inputs and the same clock tree arcs. The top must read the pair
of each corner as follows:

.. code-block:: tcl

   read_liberty -max oviedo_dss_func_SS.lib
   read_liberty -min oviedo_dss_func_SS_early.lib

For example, ``hit_tready`` at SS with 5 fF leaves the slice 640 ps after
the ``core_clk`` edge at the pin on the late path and 460 ps on the early
one. A top that reads the late model alone times hold at the receivers of
the outputs up to 180 ps optimistic.

Every arc counts from the clock pin, so the clock insertion delay is inside
it. The models are written without derates, so the top applies its own.
Each output table is timed on the flat block at every load of its index,
with the wire from the output buffer to the pin, the latest arrival for the
late model and the earliest for the early one. The output pins carry no
capacitance, so the index is the load outside the block. ``make
check-views`` times every port against the flat block at each corner at 5,
20 and 50 fF, through both models, and fails where a late model is more than
5 ps faster or an early one more than 5 ps slower than the block. The views
of 1.1 and 1.2 were revised this way (OVIEDO-DSS releases, section Views
revision of 1.1 and 1.2); tops that read the earlier models saw outputs up
to 12 ps early at 50 fF.

Pins
----

The pin placer put every signal pin on the edge that its data flow asks for
and chose the order of the bits within a bus, so no bus is in bit order and
each bit must be taken from the table of positions at the end of this
document. Pins on the north edge are on M5 and pins on the east and west
edges on M4. The positions are pin centres, along the edge, from the die's
lower left corner.

.. include:: pins.rst
   :start-after: .. signal pin summary
   :end-before: .. supply pins

The scan inputs and the unused AHB inputs (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) had no load when the pins were placed, so they sit
together at the north-east corner. ``scan_en`` must be low in functional
operation.

Routing and the reserved M7 bands
---------------------------------

Signal routing inside the slice uses M2 to M7. One third of the M7 tracks is
kept free for the sector-to-sector trigger buses that cross the slice. The
floorplan divides the die width into 12 equal shares (15.48 um) and puts one
band of 81 M7 tracks (5.184 um) in the middle of each share, on the M7 track
grid (64 nm pitch, 16 nm offset). This gives 972 of the 2,903 M7 tracks. The
bands run the full height of the die.

.. include:: pins.rst
   :start-after: .. reserved bands
   :end-before: .. pin positions

The bands carry M7 routing blockages in the layout, and the routed database
has no block wiring, supply strap or via to M7 inside them. The abstract LEF
obstructs M1 to M6 over the whole die and M7 only between the bands, so the
top-level router can use the bands on M7 and the area between the supply
stripes on M8 and M9.

Supply grid
-----------

``VDD`` and ``VSS`` are the only supplies. The grid has M1 and M2 rails on
every row (18 nm wide, 0.54 um pitch) and straps on M5 to M9. The SRAMs'
supply pins run along M4 and connect to the M5 straps above them. The M7
straps are one ``VDD`` and ``VSS`` pair in the middle of each gap between two
bands, and the via stacks from M8 down to M6 land only on them, so no supply
via lies in a band.

.. include:: pins.rst
   :start-after: .. supply stripes
   :end-before: .. reserved bands

In the routed database the supply pins are the M9 stripes. The abstract LEF
adds the M8 stripes as pin shapes, so that the top can connect on either
layer.

.. include:: pins.rst
   :start-after: .. supply pins
   :end-before: .. supply stripes

IR drop
~~~~~~~

Sign-off judges the static drop of each rail against 3% of the 0.7 V supply
(21 mV), at the typical corner, with the power of the sustained workload
(the testbench's ``workload`` run on the final netlist). Each rail is fed
over its M9 pin stripes and no bump or package model is used, so the drop is
that of the block alone, from its M9 pins. The drop in the top's grid and
bumps down to those pins adds to it, and the processor must share its own
limit between the two levels.

The SRAM views have no meaningful power. Sign-off adds a fixed power to every
macro instance, 1.5 mW for each ``fakeram7_256x32`` and 3 mW for the
``fakeram7_64x256`` and the ``fakeram_256x64`` (15 mW for the eight), as the
sign-off limits set it. It adds these to what the fakeram Liberty gives, so
the currents are higher than either alone. The figures and their sources are
in the run records (Analyses, sections Power and IR drop).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Registers
   * - ``core_clk``
     - 833.3 ps (1.2 GHz)
     - 10 ns
     - 6,156 flip-flops and the eight SRAMs
   * - ``fabric_clk``
     - 3.333 ns (300 MHz), asynchronous to ``core_clk``
     - 10 ns
     - 108 flip-flops, the AHB side of the bridge

Both clocks must run while either reset is asserted. Every crossing between
the two domains is synchronized inside the slice, so the top needs no phase
relation between them.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets below count from the mean clock arrival at the slice's
registers, not from the clock pin. The top must therefore treat each clock
pin as a sink whose insertion delay is the mean below, and balance it against
the registers of the blocks on the other side of the ports (the cluster
decoder for the hit stream, the strip matcher for the seed stream, the fabric
for the AHB port). For example, if the decoder's registers see ``core_clk``
at 500 ps at SS, the slice's ``core_clk`` pin must see it at 500 ps minus the
slice's mean insertion delay at SS, which gives 500 - 326.1 = 173.9 ps with
the figures below.

.. list-table:: Clock latency from the clock pin to the register clock pins, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Min
     - Max
     - Port registers, farthest from the mean
     - SRAM clock pins, mean
   * - ``core_clk``
     - SS
     - 326.1
     - 274.7
     - 376.1
     - 24.3
     - 341.8
   * - ``core_clk``
     - TT
     - 244.1
     - 206.3
     - 281.1
     - 21.9
     - 260.6
   * - ``core_clk``
     - FF
     - 198.2
     - 168.5
     - 227.8
     - 22.3
     - 215.1
   * - ``fabric_clk``
     - SS
     - 90.5
     - 83.4
     - 94.6
     - 7.1
     - -
   * - ``fabric_clk``
     - TT
     - 66.4
     - 60.9
     - 69.8
     - 5.5
     - -
   * - ``fabric_clk``
     - FF
     - 52.6
     - 48.1
     - 55.6
     - 4.5
     - -

The figures are those of release 1.2.1, run R11's final database with its
extracted SPEF: latencies from ``make clock-figures``' script and the
port-register column from the one-corner ECO stage's clock report.

Latency is the arrival midway between the early and the late path, so the
5% derate drops out. The mean leaves out the SRAMs, as the port budgets do.
The worst clock pin slew is 49.2 ps at TT, against a limit of 60 ps.

Port timing
-----------

Every port budget is an external delay counted from the clock edge as it
reaches the slice's registers, at their mean arrival. The constraints set
this with ``at_mean_arrival``, which names the register nearest the mean at
every corner as the ``-reference_pin`` of each ``set_input_delay`` and
``set_output_delay``. A hit input with 290 ps therefore leaves the slice
833.3 - 290 - 25 = 518 ps to its first register at SS, counted from the same
edge and before the derates. Sign-off holds every register on a port path to within 5% of the
period of the mean (41.7 ps on ``core_clk``), so no port is far from its
budget. Minimum delays are 0, so the outside must not change a signal before
the edge reaches the reference register.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - In, max / min (ps)
     - Out, max / min (ps)
   * - ``hit_tvalid``, ``hit_tdata``, ``hit_tlast``
     - ``core_clk``
     - 290 / 0
     -
   * - ``hit_tready``
     - ``core_clk``
     -
     - 290 / 0
   * - ``seed_tvalid``, ``seed_tdata``, ``seed_tlast``
     - ``core_clk``
     -
     - 420 / 0
   * - AHB inputs
     - ``fabric_clk``
     - 1650 / 0
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     -
     - 1650 / 0
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 333.3 / 0
     - 333.3 / 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 1333.2 / 0
     - 1333.2 / 0

In the functional mode ``scan_en`` is held at 0. The scan ports are timed in
this mode too, at 40% of their clock's period, because the last flip-flop of
each chain also drives functional logic.

The resets have no budget. The assertion of ``core_rst_n`` must reach every
core register and the gated stream ports within one core period, and
``fabric_rst_n`` every fabric register and ``ahb_hreadyout`` within one
fabric period, whatever the clock phase. A port's output delay is part of
that period, so inside the slice ``hit_tready`` gets 833.3 - 290 = 543.3 ps
and ``seed_tvalid`` 833.3 - 420 = 413.3 ps. The paths to the two stream
ports and to the registers behind each synchronizer run through the
synchronizer's clear arc (``RESETN`` to ``QN``), which OpenSTA times only
with ``sta::set_preset_clr_arcs_enabled 1``. The flow sets it. The sign-off
command does not and ends both bounds at the synchronizers' ``RESETN``
pins, so ``make check-reset-bound``, one of the own checks of ``make
signoff``, times both resets on the final database of release 1.2 with its
repairs at SS and FF in both modes. In releases 1.1 and 1.2 these paths were
not timed. Where they are met, both resets may come straight from an
asynchronous source.

The timing models of release 1.2 with its repairs carry an arc from the fall
of ``core_rst_n`` to the fall of ``hit_tready`` and ``seed_tvalid``, so the
top times its reset source to the receivers of both ports, and its numbered
constraints bound that path for a top that times the slice flat. Such a top
must time the clear arcs as well. The models and constraints of 1.1 and 1.2
have neither, and a top built on them must bound the path itself.

The constraints assume a ``BUFx2_ASAP7_75t_L`` driving every data input, a
``BUFx4_ASAP7_75t_L`` driving each clock and 5 fF on every output. Every data
port has a buffer of its own inside the slice.

Resets
------

Each domain's reset is asserted at once and released by a two-stage
synchronizer on its own clock. A reset must stay low for at least two
``fabric_clk`` cycles (6.7 ns). The two resets need no order. The streams
behave as follows. How each AHB transfer ends around either reset, and when
both overlap, is given in the interface specification (OVIEDO-DSS interface,
Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Streams
     - After the release
   * - ``core_rst_n`` alone
     - ``hit_tready`` and ``seed_tvalid`` fall at once, and events in the
       slice are lost
     - ``CTRL.ENABLE`` is 0, so ``hit_tready`` stays low until it is written
   * - ``fabric_rst_n`` alone
     - Not affected, the core keeps processing
     - Nothing to set up

The weight memory and the window table keep their content through both
resets, but it is undefined after power-up. A start-up therefore asserts both
resets with both clocks running, releases them, loads the weights and the
window table over AHB while ``STATUS.IDLE`` is 1, and then sets
``CTRL.ENABLE``.

Scan
----

The slice has full scan in 16 chains. Chains 0 to 14 hold the ``core_clk``
flip-flops and chain 15 the ``fabric_clk`` ones, so no chain mixes the
domains. The chains are stitched once the clock tree is built. Each core
chain takes the registers of a run of leaf nets of the tree, in order from
west to east, and visits one leaf net after another, running south and back
north so that both ends lie under the north edge. Only the hops between leaf
nets cross any clock skew, which keeps the hold buffers off most scan paths. Every scan flip-flop is an ``SDFHx1``, which has only an inverted
output, so the data inverts at every stage and a chain of odd length inverts
from ``scan_in`` to ``scan_out``. Every scan port has a buffer inside the
slice.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_out``
     - First flip-flop (from ``scan_in``)
     - Last flip-flop (to ``scan_out``)
   * - 0
     - ``core_clk``
     - 410
     - true
     - ``u_enum.last2\[2\]$_DFFE_PP_``
     - ``u_ingest.done_n1\[5\]$_SDFFCE_PN0P_``
   * - 1
     - ``core_clk``
     - 410
     - true
     - ``u_enum.last2\[5\]$_DFFE_PP_``
     - ``u_enum.rd_addr2\[0\]$_DFFE_PP_``
   * - 2
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[3\].u_neuron.products\[1\]\[12\]$_DFF_P_``
     - ``u_weights.shadow_word\[1\].word1\[111\]$_DFF_P_``
   * - 3
     - ``core_clk``
     - 411
     - inverted
     - ``u_hidden.neuron\[3\].u_neuron.products\[3\]\[9\]$_DFF_P_``
     - ``u_hidden.neuron\[3\].u_neuron.bias\[11\]$_DFF_P_``
   * - 4
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[3\].u_neuron.products\[3\]\[6\]$_DFF_P_``
     - ``u_hidden.neuron\[3\].u_neuron.weights\[32\]$_DFF_P_``
   * - 5
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[2\].u_neuron.products\[3\]\[2\]$_DFF_P_``
     - ``u_hidden.neuron\[3\].u_neuron.products\[4\]\[14\]$_DFF_P_``
   * - 6
     - ``core_clk``
     - 410
     - true
     - ``u_features.feature_copy\[1\].copy_q\[36\]$_DFF_P_``
     - ``u_hidden.neuron\[3\].u_neuron.weights\[39\]$_DFF_P_``
   * - 7
     - ``core_clk``
     - 411
     - inverted
     - ``u_weights.shadow_word\[0\].word1\[183\]$_DFF_P_``
     - ``u_ahb_bridge.u_request_sync.q$_DFF_P_``
   * - 8
     - ``core_clk``
     - 410
     - true
     - ``u_extrap.mem_state\[1\]$_SDFFE_PN0P_``
     - ``u_hidden.neuron\[7\].u_neuron.weights\[25\]$_DFF_P_``
   * - 9
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[4\].u_neuron.bias\[15\]$_DFF_P_``
     - ``u_hidden.neuron\[4\].u_neuron.products\[2\]\[2\]$_DFF_P_``
   * - 10
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[2\].u_neuron.shift\[3\]$_DFF_P_``
     - ``u_hidden.neuron\[3\].u_neuron.sum\[0\]$_DFF_P_``
   * - 11
     - ``core_clk``
     - 411
     - inverted
     - ``u_hidden.neuron\[3\].u_neuron.products\[5\]\[12\]$_DFF_P_``
     - ``u_hidden.neuron\[3\].u_neuron.weights\[46\]$_DFF_P_``
   * - 12
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[2\].u_neuron.weights\[46\]$_DFF_P_``
     - ``u_weights.shadow_word\[0\].word0\[191\]$_DFF_P_``
   * - 13
     - ``core_clk``
     - 410
     - true
     - ``u_hidden.neuron\[4\].u_neuron.weights\[27\]$_DFF_P_``
     - ``u_hidden.neuron\[4\].u_neuron.products\[5\]\[11\]$_DFF_P_``
   * - 14
     - ``core_clk``
     - 411
     - inverted
     - ``u_hidden.neuron\[4\].u_neuron.sum\[8\]$_DFF_P_``
     - ``u_hidden.neuron\[4\].u_neuron.sum\[19\]$_DFF_P_``
   * - 15
     - ``fabric_clk``
     - 106
     - true
     - ``u_ahb_bridge.hrdata\[1\]$_SDFF_PP0_``
     - ``u_ahb_bridge.hrdata\[12\]$_SDFF_PP0_``

The names are those of the netlist, and the table comes from
``flow/scripts/chain_table.py`` on run R2's chain list
(``build/oviedo_dss/cts/scan_chains.txt``). Three first stages of synchronizers were
moved off the chain ends, so that no chain ends on one.

Flip-flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Reason
   * - ``u_core_reset.meta$_DFF_PN0_``, ``u_core_reset.rst_out$_DFF_PN0_``
     - ``DFFASRHQNx1``
     - Reset synchronizer of ``core_clk``. Its asynchronous clear is its
       function, and no ASAP7 scan flip-flop has one.
   * - ``u_fabric_reset.meta$_DFF_PN0_``, ``u_fabric_reset.rst_out$_DFF_PN0_``
     - ``DFFASRHQNx1``
     - Reset synchronizer of ``fabric_clk``, for the same reason

These four get a known state only from their resets. Before shifting, both
resets are asserted for a few cycles with the clocks running and then held
high for the whole test, so that the synchronized resets stay constant. The
other flip-flops have synchronous resets, which act through D and are
deselected while ``scan_en`` is high. The 96 clock gates (``ICGx1``) take
``scan_en`` on their test enable and pass the clock throughout the shift.

Scan enable and shift timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` drives 6,349 pins, the SE pins of the 6,260 scan flip-flops and
the test enables of the 96 clock gates, through a buffer tree built from the
pin locations. A ``BUFx16f`` root under the north edge, near the
``scan_en`` pin, drives two ``BUFx12f`` trunks, which drive 16 ``BUFx8`` branches, which
drive 256 ``BUFx4f`` leaves of at most 32 pins each.

The ``shift`` mode runs both clocks at 10 ns (100 MHz). Every port is held to
40% of its clock's period (4 ns) from the mean arrival, the AHB port and
chain 15 on ``fabric_clk`` and the rest on ``core_clk``. ``scan_en`` is timed
against both clocks, since it must settle at every SE pin and clock gate of
both domains within one shift cycle. It is not held in this mode, so the
capture paths are timed at 100 MHz too. Capture at the functional speed is
not timed.

Spare cells
-----------

The slice carries spare cells for metal-only ECOs. They are laid out in 115
groups on a grid of 15 columns and 11 rows over the core, 12.2 um apart
from west to east and 11.07 um from south to north. A grid point within
2 um of an SRAM has no group, which leaves 115 of the 165 points. Every
group holds one cell of each kind below, all LVT, and its cells lie within
about 3 um of the point.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 115
     - 10.1
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 115
     - 10.1
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 115
     - 5.0
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 115
     - 8.4
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - 115
     - 13.4
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - 115
     - 33.5
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 115
     - 5.0
   * - Total
     -
     - 805
     - 85.5

The 85.5 um2 are about 1% of the standard-cell area of the routed block
(8,241 um2 in release 1.0). A cell is named ``spare_<row>_<column>_<kind>``,
with row 0 on the south side and column 0 on the west side, and the group's
tie net is ``spare_<row>_<column>_low``. The tie cell drives every input of
its group, the clock and data pins of the flip-flop included, so no spare
is a clock sink or a timing endpoint. The outputs are left open. The spare
flip-flop is a plain ``DFFHQNx1`` without scan, so the chains never take it.

The spares are inserted during placement, once the chains are stitched and
the placement is legal. They are then fixed and marked ``dont_touch``, so
repair, legalization and filler placement leave them as they are. The
floorplan and scan check counts them by name and fails when a group is
incomplete, when a spare input is off its group's tie net, when a spare
output drives a net, when a spare is not fixed or when a spare pin lies on a
scan chain net.

Spares taken by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter clear of release 1.2 (``eco/counter_clear.eco``) takes 52
spares in the groups of rows 3 to 7 and columns 0 to 6, between the bridge's
address registers and the counters, and leaves no flip-flop and no tie cell
used. ``spare_5_1_buf`` is left out on purpose, because release 1.1's
scan-enable wiring covers its pins. The inventory after the ECO:

.. list-table::
   :header-rows: 1

   * - Kind
     - Taken
     - Left
     - Area left (um2)
   * - ``nand2``
     - 3
     - 112
     - 9.8
   * - ``nor2``
     - 7
     - 108
     - 9.5
   * - ``inv``
     - 12
     - 103
     - 4.5
   * - ``buf``
     - 14
     - 101
     - 7.4
   * - ``aoi21``
     - 16
     - 99
     - 11.5
   * - ``dff``
     - 0
     - 115
     - 33.5
   * - ``tie``
     - 0
     - 115
     - 5.0
   * - Total
     - 52
     - 753
     - 81.2

Most groups near the counters are now partly taken, so a later change in
``u_csr`` will reach groups further out.

Using a spare
~~~~~~~~~~~~~

An ECO takes the nearest group to the logic that it changes. The group of a
point (x, y) in um lies at row ``floor((y - 1.35) / 11.07)`` and column
``floor((x - 1.35) / 12.2)``, and a name query such as
``[$block findInst spare_5_7_nand2]`` returns the cell. Its location in the
database is exact, because the grid only gives the starting point.

The ECO first clears ``dont_touch`` on the cell and on its group's tie net,
because odb refuses to connect or disconnect a pin of either while it is
set (``ODB-0370``, ``ODB-0372``). It then moves the inputs that it needs
from the tie net to their functional nets and connects the output. An input
that the new function does not use stays on the tie net. Only the changed
nets are rerouted, so the base layers stay as they are. For example, an
inverter added on a net ``n`` next to the network array at (90, 60) is
``spare_5_7_inv``, with ``A`` moved from ``spare_5_7_low`` to ``n`` and ``Y``
on a new net to the load.

A spare flip-flop has no scan and no reset. Its ``CLK`` pin must be joined
to a leaf net of the clock tree, which shifts that leaf's skew, and the
register is not reached by the scan chains. A spare that has been used
drives a net, so the floorplan and scan check reports it. The ECO's own
sign-off configuration lists the spares that it used in the ``[frozen]``
table.

Speed grade at 1.28 GHz
-----------------------

A 1.28 GHz grade of release 1.2 is being built (OVIEDO-DSS releases,
release 1.3). It keeps 1.2's outline, pins and their order, reserved M7
bands and supply grid, so a top swaps it in by changing three things:

* ``core_clk`` to 781.25 ps, with the fabric clock unchanged;
* the timing models, which will come from the grade's own final database;
* the port constraints, in which the scan ports' budget in ``func`` is
  312.5 ps (40% of the period) and the crossing bound is 781.25 ps. The
  hit, seed and AHB budgets stay as they are.

The grade has no views yet and is not signed off, so a top must not use it
in place of 1.2 until its release notes say that it passed.

Known limits
------------

* The SRAMs have a typical timing view only. Their delays carry a 10% derate
  instead of 5% at every corner, and timing through them, in the block and
  in its Liberty models, is an estimate. In release 1.2.1 (run R11) the
  walker, which takes a hit-bank read into its compare within one cycle,
  has +13.3 ps at SS, so it tolerates an SS clock-to-output of the hit banks
  of up to 253.1 ps as timed (218 ps in the typical view, 1.16 times as
  much). With derates founded on the kit's spread between corners (1.58
  late, 0.67 early, specification, section Timing budget) the walker reads
  -91.4 ps at SS and hold at FF into the window table -1.9 ps
  (``make sram-estimate``).
* The fakeram Liberty gives every SRAM the same clock energy whatever its
  size, so no SRAM power figure is a real estimate (Analyses, section
  Power).
* Three mutants survive the testbench, each explained in the verification
  notes (OVIEDO-DSS verification, Mutants). None changes a result at the
  ports that the interface specifies.
* Release 1.1 (run R2, commit 78ae1d9) passes every applicable check of the
  sign-off command with the release bars and no open item (OVIEDO-DSS
  releases, release 1.1, section Sign-off). The figures in this document
  are R2's unless they name another run. Setup margin at SS is +10.3 ps and
  hold margin at FF +2.9 ps, so a top that adds wire or load at the block's
  ports should time it flat.

Pin positions
-------------

.. include:: pins.rst
   :start-after: .. pin positions
