First full pass, run F1
=======================

Run F1 took the placement of P6 (commit 9b1ac16, HIDDEN = 6) through the
clock tree, routing and the final views, and ran every group of ``signoff``
on it, in three parts: layout and timing, decks, and function and logic. The
figures below are the tool's own.

Clock tree and routing
----------------------

The SRAM clock pins were taken off before ``clock_tree_synthesis`` and hung
on the ungated register tree afterwards, each through its own buffer. The
first detailed route stopped::

    [ERROR DRT-0255] Maze Route cannot find path of net u_store.data0_0\[4\]
    Failed to find a path between pin u_store.u_bank0_st0.u_macro/rd_out[4] ...

The rows that the floorplan puts the hit banks in leave their 24 nm M4 pins
15 to 27 nm off the M4 tracks. The routing stage now adds a track pattern
through each macro's pins, and the second route finished with 0 violations
after five iterations and no global-route overflow (M7 used at 1.1%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - TNS, SS (ns)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - After the tree and repair
     - -19.4
     - -0.69
     - +5.7
     - -1.2
   * - Global route, after repair
     - -49.6
     - -3.06
     - +14.2
     - +9.8
   * - Routed, flow extraction
     - -35.9
     - -1.64
     - +2.8
     - +0.6
   * - ``signoff``, mode ``func``
     - +2.4
     - 0
     - -3.2
     - +0.6

Every negative setup path of the flow starts at ``scan_en``, which the flow
leaves free so that the shift paths get hold repair, and times at the scan
port budget on ``core_clk``. Sign-off holds it low by case analysis in
``func``, where the worst setup path is a hit bank read into the walker's
compare (``u_store.u_bank1_st2.u_macro/rd_out[2]`` to ``u_enum.e_c_above``)
at +2.4 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (commit 9b1ac16 and later)
   * - gatesim
     - pass, all nine runs on the synthesized and the final netlist from three
       random starts and from all ones, so the constant latency of 14 cycles
       holds on the routed netlist
   * - size, structure, crossings, equiv, rtl
     - pass
   * - placement, macros, grid, routing, corners, parasitics, clocks, sdc,
       constrained, exceptions
     - pass; clock slew 48.2 ps at TT, port registers within 37.9 ps of the
       mean (bar 41.7 ps), skew 84.6 ps
   * - drc, lvs
     - pass (drc on 52 of 260 windows, as the command samples them)
   * - antenna
     - N/A, the kit has no antenna rules
   * - power, ir
     - pass; 51.3 mW on the sustained workload at TT, IR drop 2.39% on VDD
       and 2.05% on VSS (limit 3%)
   * - slack
     - **fail**: ``hold/func/SS`` -3.2 ps, ``scan_in[9]`` to
       ``u_weights.shadow_word[3].word0[23]/SI``, 1 of 11,650 endpoints
   * - electrical
     - **fail**: 27 pins over the 320 ps slew limit at SS (worst 326 ps, on
       placement's high-fanout nets), and 12 scan ports with no buffer
   * - goals
     - pass in the function run (throughput 1000 permille, latency 14)

Own checks on the routed database: the scan shift passes on all 16 chains of
the final netlist, the floorplan check passes (placed utilization 56.6%,
SLVT 17.4% of 74,588 cells), and the routing check finds no wire or V6/V7 via
in the 13 reserved M7 bands, with the supply pins on M9.

Causes and fixes
----------------

The scan ports had no buffer because ``buffer_ports`` ran before the chains
were stitched, and the unbuffered ``scan_in[9]`` is the hold miss. The
placement stage now buffers the ports after stitching. The slew misses appear
only once the wires are extracted, so the repair at global route now keeps a
25% slew margin. Run F3 repeated the pass with both changes (F2 was stopped at placement,
where buffering every port after stitching sent ``scan_en`` through a chain
of slew buffers and read -948 ps). In F3 the scan ports are buffered, so
``port_buffers`` passes, and the scan shift passes on its placed and routed
netlists. Hold got worse, -11.0 ps at SS from ``scan_in[10]`` through its new
buffer into ``u_output.weights[28]/SI``, and 31 pins still exceed the slew
limit by up to 7 ps, now led by the SE pins on ``scan_en``. Only slack,
electrical, clocks and routing were run on F3; the other checks stand as in
F1. Next: hold repair of the scan-in paths with the shift-mode port delays,
and a slew repair after routing, as a scripted ECO stage.

.. image:: f1_routed.png
