Placement, runs P1 to P7
========================

The first placement (P2, HIDDEN = 8, stock synthesis script) missed the
833 ps period by 239 ps. The worst path ran from a hit bank's read data
through the walker's window compare::

    Startpoint: u_store.u_bank0_st1.u_macro
    Endpoint: u_enum.e_c_above$_DFF_P_
     1    8.4   10.5  239.8  239.8 ^ u_store.u_bank0_st1.u_macro/rd_out[1] (fakeram7_256x32)
     ...  (15 MAJx2 and OA cells of a subtract followed by a compare)
                            1024.9   data arrival time
                            -239.2   slack (VIOLATED)

and the next group was a neuron's seven-addend sum at -204 ps. In both, a
chain of additions had been mapped as ripple carries. We changed the RTL, not
the settings: each window bound became one three-input sum (``x1 + ~x0 +
~LO``) through a carry-save stage into a single adder, and both layer sums
became a carry-save chain into one adder. The arithmetic is unchanged and the
unit benches still matched.

With the stock ABC script (P5, P7) the misses stayed near 200 ps, now spread
over many datapath stages. The delay-driven script (``ABC_AREA = 1`` in
ORFS, whose script maps for delay) met the period at placement: P4 reached
-15.5 ps at HIDDEN = 8 and P6 +50.9 ps at HIDDEN = 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Placed cells
   * - P2
     - first placement
     - -239
     - 67,904
   * - P4
     - carry-save compare and sums, delay-driven script
     - -15.5
     - 59,576
   * - P7
     - HIDDEN = 6, stock script
     - -197
     - 56,548
   * - P6
     - HIDDEN = 6, delay-driven script
     - +50.9
     - 71,730

P6 is the placement of record. Its worst path now starts at the window
requantization shift (``u_extrap.extrap_shift[0]``, fanout 27 through two
buffers) and ends in the seed word's centre field, at +50.9 ps. The hit-bank
loop of the design review has no path at all: nothing runs from a hit bank's
``rd_out`` to any hit bank's ``addr_in`` or ``ce_in``. The largest fanout of a
feature bit is 23 sinks through buffers, 15 on one net. SLVT cells are 18.8%
of the total, against a limit of 32%. A global route of P6 in a scratch
session had no overflow and read +5.7 ps.

Open after these runs: the delay-driven script's cell count moves by more
than two neurons' worth between runs (57,019 at HIDDEN = 8, 68,772 at
HIDDEN = 6), so the placed count of 71,730 stands well above the planned
52,000. Hold was not judged, because only the SS libraries are loaded up to
placement.

.. image:: p6_placement.png
