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
another, so only the hops between leaf nets cross any skew. A flip-flop's
scan output stays on whatever net fed its old successor, so a buffer that
placement put between a critical QN and its scan load is kept, and the wire
buffers that led from a scan input buffer to the old first flip-flop, now
idle, are removed. On 1.0's placement this left 579 hops between leaf nets
in place of 4,297 and cut the tree stage's ``func`` hold repair from 3,723
to 1,258 buffers. Scan wire grew from 16.0 to 22.0 mm (134 hops longer than
20 um), which costs nothing measurable in power. In run R2 the chains cross
leaf nets 605 times.

The other causes were left as they are. The SRAM inputs already took few
buffers, and the hold margins of each stage (5 ps at the tree and at global
route, 3 ps at the ECO stage) rest on the correlation of flow and sign-off,
which the closure record of R2 gives.

Counted in each database of run R2 (the ECO rounds' RSZ-0032 lines report
fewer than they leave, so the databases are counted instead):

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - 1.0 (F4)
     - 1.1 (R2)
   * - Clock tree
     - ``func``
     - 3,723
     - 1,010
   * - Clock tree
     - ``shift``
     - 217
     - 46
   * - Global route
     - ``func``
     - 243
     - 132
   * - ECO
     - ``func``
     - 190
     - 50
   * - ECO
     - ``shift``
     - 2
     - 2
   * - Total
     -
     - 4,375
     - 1,240

By driver and the pin fed, on R2's final database:

.. list-table::
   :header-rows: 1

   * - Driver
     - Pin fed
     - 1.0 (F4)
     - 1.1 (R2)
   * - flip-flop QN
     - flip-flop SI (scan)
     - 3,144
     - 308 (307.5)
   * - flip-flop QN
     - logic input
     - 931
     - 616 (615.5)
   * - input port
     - logic input
     - 74
     - 118
   * - logic
     - flip-flop D
     - 96
     - 86
   * - logic
     - logic input
     - 83
     - 69
   * - logic
     - SRAM ``wd_in`` and ``addr_in``
     - 39
     - 37
   * - logic
     - flip-flop SI (scan)
     - 8
     - 7

By unit of the pins fed in R2: ``u_weights`` 306, ``u_hidden`` 177,
``u_extrap`` 155, ``u_output`` 98, ``u_features`` 91, ``u_ingest`` 80,
``u_csr`` 57, ``u_enum`` 54, ``u_store`` 30, ``u_ahb_bridge`` 4, ``u_seed`` 1,
and 187 behind unnamed logic. 826 chains hold one buffer, 121 two, 39 three,
11 four, 1 five and 1 six. The counts come from ``make hold-study`` on R2's
final database.

Release 1.2.1
-------------

``flow/scripts/hold_study.tcl`` on run R11's final database (the script run
by hand with R11's ``final.odb``, as ``make repair-hold-study`` runs it):
1,757 hold buffers in 1,368 chains, against 1,240 in 1.1 (R2) and 2,117 on
run R9's layout, whose tree the builder balanced.

By driver and the pin fed: flip-flop Q to logic input 935.5, flip-flop Q to
scan input 347.5, logic to flip-flop D 192.0, input port to logic 147.0,
logic to logic 92.0, logic to SRAM ``wd_in`` 30.0 and ``addr_in`` 8.0, logic
to scan input 5.0.

By unit of the pins fed: ``u_weights`` 545, ``u_hidden`` 372, ``u_extrap``
148, ``u_csr`` 108, ``u_features`` 102, ``u_output`` 84, ``u_ingest`` 65,
``u_enum`` 57, ``u_store`` 30, ``u_ahb_bridge`` 6, ``u_seed`` 1, and 239
behind unnamed logic. 1,099 chains hold one buffer, 181 two, 59 three, 26
four and 3 five.

The rise from 1.1 sits mostly in ``u_weights`` and ``u_hidden``, where the
throughput repair moved the weight copy and the event's settings into new
registers. The flow's balance of the tree took 360 buffers off R9's count,
most of them from those two units; why their paths still take so many more
than in 1.1 was not analysed.
