Clock trees, run F4
===================

Figures of the final database of run F4 with its extracted parasitics, from
``make clock-figures`` (``flow/scripts/clock_figures.tcl``, one session for
each corner). Latency counts from the clock port, midway between the early
and the late arrival. Spread is the maximum minus the minimum latency, and
skew is ``report_clock_skew``'s, with derates and reconvergence pessimism.
The clock-pin slew limit of 60 ps holds at TT. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Latency min / mean / max
     - Spread
     - Skew, setup
     - Clock-pin slew, worst
   * - TT
     - ``core_clk``
     - 6,156 registers
     - 214.4 / 236.3 / 260.7
     - 46.3
     - 178.1
     - 57.8
   * - TT
     - ``core_clk``
     - 8 SRAMs
     - 228.6 / 245.6 / 264.1
     - 35.5
     -
     - 20.6
   * - TT
     - ``fabric_clk``
     - 108 registers
     - 61.5 / 66.0 / 69.2
     - 7.6
     - 35.9
     - 25.6
   * - SS
     - ``core_clk``
     - 6,156 registers
     - 285.5 / 312.5 / 342.1
     - 56.6
     - 224.5
     - 60.7
   * - SS
     - ``core_clk``
     - 8 SRAMs
     - 306.0 / 322.7 / 342.7
     - 36.7
     -
     - 27.9
   * - SS
     - ``fabric_clk``
     - 108 registers
     - 83.6 / 88.7 / 92.4
     - 8.8
     - 38.4
     - 30.1

The worst clock pin is ``u_hidden.neuron[3].u_neuron.weights[44]/CLK`` at
both corners, 2.2 ps under the limit at TT. ``report_clock_skew``'s setup
figure includes the clock gates, whose pins lie one gate delay ahead of
their registers, so it is larger than the spread at the registers.
