Hold buffers
============

Release 1.0 (run F4, repeated by R1) ended with 4,375 hold buffers, all
``BUFx2``, about 7% of its cells. This record says where they sat and what
release 1.1 changed at the cause. The counts come from
``flow/scripts/hold_study.tcl``, which follows every chain of hold buffers
from the cell that drives it to the pins that it feeds. A chain that feeds
several kinds of pin shares its buffers among them in proportion.

Release 1.0
-----------

By the stage and mode that placed them (RSZ-0032 lines of the stage logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Hold buffers
   * - Clock tree
     - ``func``
     - 3,723
   * - Clock tree
     - ``shift``
     - 217
   * - Global route
     - ``func``
     - 243
   * - ECO
     - ``func``
     - 190
   * - ECO
     - ``shift``
     - 2
   * - Total
     -
     - 4,375

By driver and the pin fed, on the final database of F4:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pin fed
     - Hold buffers
   * - flip-flop QN
     - flip-flop SI (scan)
     - 3,144
   * - flip-flop QN
     - logic input
     - 931
   * - logic
     - flip-flop D
     - 96
   * - logic
     - logic input
     - 83
   * - input port
     - logic input
     - 74
   * - logic
     - SRAM ``wd_in``, ``addr_in``, ``we_in``
     - 39
   * - logic
     - flip-flop SI (scan)
     - 8

By unit of the pins fed: ``u_weights`` 1,311, ``u_hidden`` 980, ``u_csr``
467, ``u_extrap`` 409, ``u_features`` 343, ``u_output`` 261, ``u_seed``
152, ``u_enum`` 140, ``u_ingest`` 102, ``u_store`` 32, ``u_ahb_bridge`` 21,
and 157 behind unnamed logic. 2,089 chains held one buffer, 715 two, 228
three, 28 four and 12 five.

Seven in ten sat on scan paths, a flip-flop's QN straight into the next
flip-flop's SI with no logic between. Those paths are timed in ``func`` too,
since holding ``scan_en`` low does not remove the SI check. The chains were
stitched by location at placement, before the tree existed. Of the 6,236
hops between flip-flops, 1,939 joined two registers on the same leaf net
and not one of them needed a buffer. The other 4,297 crossed between leaf
nets, and 2,440 of those needed buffers (3,638 in all, counted along the
path). So the skew between leaves, up to 133 ps of hold skew inside the
gated neuron trees, met a path with nothing to absorb it.

The SRAM inputs took only 39. The flow already hangs each SRAM's clock one
level up the register tree, so they are clocked no later than their
drivers. The functional short paths (QN into logic, about 1,000) follow
from the spread of the tree and are the part the tree work can reduce.

Release 1.1
-----------

The chains are reordered once the tree is built
(``flow/scripts/scan_reorder.tcl``). Each chain keeps its length, its ports
and its clock domain, and visits the registers of one leaf net after
another, so only the hops between leaf nets cross any skew. On the 1.0
placement this left 579 such hops in place of 4,297, and the clock tree
stage placed 1,258 hold buffers in ``func`` in place of 3,723. The
flip-flop's scan output stays on whatever net fed its old successor, so a
buffer that placement put between a critical QN and its scan load is kept.
Scan wire grew from 16.0 mm to 22.0 mm, and 134 hops are longer than 20 um.
