OVIEDO-DSS interface
====================

This document specifies what is seen at the ports and registers of the
``oviedo_dss`` slice. The bench and the reference model are written from it.
Sizes, the pipeline and the floorplan are derived in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - Core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - north
     - Fabric clock, 300 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - north
     - Fabric domain reset, active low
   * - ``hit_tvalid``
     - in
     - 1
     - core
     - west
     - Hit stream valid
   * - ``hit_tready``
     - out
     - 1
     - core
     - west
     - Hit stream ready
   * - ``hit_tdata``
     - in
     - 32
     - core
     - west
     - Hit or header word
   * - ``hit_tlast``
     - in
     - 1
     - core
     - west
     - Last beat of an event
   * - ``seed_tvalid``
     - out
     - 1
     - core
     - east
     - Seed stream valid (no ready, the matcher always accepts)
   * - ``seed_tdata``
     - out
     - 128
     - core
     - east
     - Seed or trailer word
   * - ``seed_tlast``
     - out
     - 1
     - core
     - east
     - Last word of an event
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - fabric
     - north
     - AHB-Lite slave inputs: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     - Scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - north
     - Scan chain outputs, low in the RTL until the chains are stitched

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored. ``scan_en`` is
low in functional operation.

Hit stream
----------

One beat carries one 32-bit word. A beat is transferred on a rising edge of
``core_clk`` at which ``hit_tvalid`` and ``hit_tready`` are both high.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``x``
     - Position in quarter-fibre units, unsigned
   * - 19:16
     - ``layer``
     - 0 to 11 for a hit (station = layer / 4), 15 for a header,
       12 to 14 are illegal
   * - 23:20
     - ``width``
     - Cluster width, unsigned
   * - 31:24
     -
     - Ignored

.. list-table:: Header word (layer 15)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``wset``
     - Weight set used for this event, 0 to 15
   * - 14:8
     - ``tag``
     - Event tag, copied into every word of the event
   * - 19:16
     - ``layer``
     - 15
   * - others
     -
     - Ignored

An event is a header beat followed by its hits, and ``hit_tlast`` is high on
its last beat. A header with ``hit_tlast`` high is an event with no hits.
Hits arrive sorted by ``x`` (non-decreasing) within each station. Hits of
different stations may be interleaved in any order. With unsorted input the
seed stream is not specified.

The ingest accepts beats as follows.

.. list-table::
   :header-rows: 1

   * - State
     - ``hit_tready``
     - Beat
     - Action
   * - waiting for a header
     - high when ``ENABLE`` is 1 and the next bank set is free
     - header
     - The event starts in that bank set; the weight copy for ``wset`` is
       requested; ``CNT_EVENTS`` counts it. With ``hit_tlast`` the event
       is complete at once.
   * - waiting for a header
     - as above
     - anything else
     - Dropped and counted in ``CNT_FORMAT``; ``hit_tlast`` is ignored
   * - in an event
     - high
     - hit, layer 0 to 11
     - Stored in its station in arrival order, counted in ``CNT_HITS``. The
       257th and later hit of one station in one event is dropped and
       counted in ``CNT_DROPS``.
   * - in an event
     - high
     - layer 12 to 15
     - Dropped and counted in ``CNT_FORMAT`` (a header here is a format
       error and does not start an event)

In an event, a beat with ``hit_tlast`` high completes the event, whether it
was stored or dropped. A completed event is handed to the enumerator.
``hit_tready`` is low while the core domain is in reset (from the moment
``core_rst_n`` falls).

The two bank sets alternate. After reset the first event goes to bank
set 0. A bank set is free again from the cycle before the one stamped on its
event's last word, or at the latest from that cycle.

Seed stream
-----------

A word is transferred on a rising edge of ``core_clk`` at which
``seed_tvalid`` is high. When ``seed_tvalid`` is low, ``seed_tdata`` and
``seed_tlast`` are 0, except in the cycle in which a core reset arrives. ``seed_tvalid`` is low while the core domain is in
reset.

.. list-table:: Seed word (``type`` = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 24 L + 15 : 24 L
     - ``centre[L]``
     - Window centre on strip layer L (L = 0 to 3), unsigned
   * - 24 L + 23 : 24 L + 16
     - ``half_width[L]``
     - Window half-width on strip layer L, unsigned
   * - 103:96
     - ``quality``
     - Network output, signed
   * - 111:104
     - ``bin``
     - Slope bin, the window-table entry used
   * - 119:112
     - ``stamp``
     - Core cycle counter at the candidate register
   * - 126:120
     - ``tag``
     - Event tag from the header
   * - 127
     - ``type``
     - 1

.. list-table:: Trailer word (``type`` = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 111:0
     -
     - 0
   * - 119:112
     - ``stamp``
     - Core cycle counter at the candidate register
   * - 126:120
     - ``tag``
     - Event tag
   * - 127
     - ``type``
     - 0

Every event sends exactly one word with ``seed_tlast`` high, and it is the
event's last word. Events leave in the order their headers arrived, and the
words of one event leave in candidate order.

Candidates
~~~~~~~~~~

Let the stored hits of stations 0, 1 and 2 be ``x0[i]``, ``x1[j]`` and
``x2[k]`` in arrival order, with counts ``n0``, ``n1``, ``n2`` (at most 256).
A candidate is a triplet ``(i, j, k)`` with

* ``WIN01.LO <= x1[j] - x0[i] <= WIN01.HI`` and
* ``WIN12.LO <= x2[k] - x1[j] <= WIN12.HI``,

differences and limits taken as signed integers. Candidates are issued in
ascending ``(i, j, k)`` order. Each candidate is scored. A candidate is kept
when its ``quality >= THRESH`` (signed), and then sends a seed word. When the
last candidate of an event is not kept, it sends a trailer in its place. An
event without candidates sends one trailer.

The settings that an event uses (``WIN01``, ``WIN12``, ``REFSLOPE``,
``FSCALE_A``, ``FSCALE_B``, ``THRESH``, ``EXTRAP``) are the register values
at the moment the enumerator starts the event. Later writes do not affect
it. The weights are the set named in its header, as the weight memory held
it when the header was accepted plus at most the four copy cycles that follow.
Because the memory can only be written while the slice is idle, this is the
memory content at the header.

Scoring
~~~~~~~

All arithmetic is on signed integers without overflow unless a width is
named. ``rq(v, s)`` is the requantizing shift with round-half-up:
``rq(v, 0) = v`` and ``rq(v, s) = floor((v + 2^(s-1)) / 2^s)`` for s > 0.
``sat8(v)`` clamps to -128..127.

Raw values, with cluster widths ``w0``, ``w1``, ``w2``:

.. list-table::
   :header-rows: 1

   * - n
     - ``v[n]``
   * - 0
     - ``d01 = x1 - x0``
   * - 1
     - ``d12 = x2 - x1``
   * - 2
     - ``d12 - d01``
   * - 3
     - ``d01 - REF01``
   * - 4
     - ``d12 - REF12``
   * - 5
     - ``w0 + w2 - 2 w1``

Features: ``f[n] = sat8(rq(v[n] * SCALE[n], FSHIFT))``, with ``SCALE[n]``
unsigned.

Hidden layer, for m = 0 to HIDDEN-1:
``h[m] = min(max(rq(B[m] + sum_n W[m][n] f[n], HSHIFT), 0), 127)``.

Output: ``quality = sat8(rq(BO + sum_m V[m] h[m], OSHIFT))``.

Slope bin: ``bin = min(max(floor(d12 / 2^BIN_SHIFT) + 128, 0), 255)``.

Windows, for strip layer L = 0 to 3, with table entry ``T = TABLE[bin]``,
``factor[L] = T[16L+7:16L]`` (signed) and ``hw[L] = T[16L+15:16L+8]``
(unsigned):
``centre[L] = min(max(x2 + rq(d12 * factor[L], EXTRAP_SHIFT), 0), 65535)``
and ``half_width[L] = hw[L]``.

The products fit the widths of the requirements: ``v[n]`` in 18 bits,
weights INT8, biases INT16 and sums in 24 bits.

Latency
~~~~~~~

The core cycle counter is 0 in the first cycle after the core domain leaves
reset and counts every ``core_clk`` cycle after that, modulo 256. With
``core_rst_n`` high at rising edges E1, E2, ... of ``core_clk`` (E1 the
first), the domain leaves reset at E2, so the counter reads n - 2 in the
cycle that follows edge En.

A word's ``stamp`` is the counter value in the cycle during which its
candidate (or the trailer's slot) was in the candidate register. The word is
on the port exactly L = 14 cycles later, so in the cycle in which a word is on
the port the counter reads ``stamp + 14`` (mod 256). This holds for every
word, at every rate.

Throughput
~~~~~~~~~~

The pipeline behind the candidate register accepts one candidate every
cycle and never stalls. The enumerator probes one triplet per cycle. A probe
that is not a candidate costs its cycle. Wraps at the end of a station's list
cost nothing. A probe that ends a k or j range before the end of the list
(a window edge) also discards the two probes already issued behind it, so
such a wrap costs three cycles beyond the candidate. The next event starts
in the cycle after the last probe of the current one when it is complete
and its weights are copied. With both windows open every triplet is a
candidate and the candidate rate is one per cycle across events, provided
the next event has arrived in time. A bank set is freed when the walk of its
event ends, so the beats of event k + 1 are taken in while event k is walked.
No cycle is lost between events k and k + 1 when event k has at least four
more candidates than event k + 1 has beats (header included) and event
k + 1 follows event k on the stream without a gap (each beat of k + 1 is
offered in the cycle after the beat before it was taken). For example,
2 x 2 x 3 events (12 candidates, 8 beats) can follow each other for ever,
while a 4 x 4 x 4 event (64 candidates) may be followed by any event of up
to 60 beats.

A candidate waits in a one-entry buffer until the next candidate of its
event is found, or its walk ends, and then enters the candidate register in
the next cycle. So for candidates n - 1, n and n + 1 of one event, the
stamp of n minus the stamp of n - 1 is the number of cycles between finding
n and finding n + 1. Two checks of the bench follow from this, with
candidate n + 1 written as ``(i, j, k)``:

* when candidate n is ``(i, j, k-1)``, the gap is one cycle;
* when candidate n is ``(i, j-1, k1)``, both k ranges (for j-1 and j) start at
  the same k, and the range of j-1 holds at least three candidates, the gap
  is one cycle if ``k1 = n2 - 1``, two cycles if ``k1 = n2 - 2`` (the probe
  past the edge is then also the last of the list, so nothing is discarded)
  and four cycles otherwise.

Control port
------------

The AHB-Lite slave accepts 32-bit transfers (``hsize`` = 2) at word-aligned
addresses. ``htrans`` NONSEQ and SEQ start a transfer, IDLE and BUSY are
answered OKAY with no wait state. Every transfer has wait states while the
access crosses to the core and back. ``ahb_hreadyout`` is high outside the
slave's own data phases. A transfer ends with OKAY, or with a two-cycle ERROR
response (``hresp`` high with ``hreadyout`` low, then with ``hreadyout``
high). A write is carried out only when it ends with OKAY, apart from a
memory write cut by a core reset.
``hrdata`` is 0 except in the last cycle of a read's data phase that ends
with OKAY.

The slave answers ERROR for: a size other than a word, an unaligned
address, an address outside the map, a memory access while ``STATUS.IDLE``
is 0, and every transfer while the core domain is in reset. Writes to a
read-only register are ignored and answered OKAY.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] ``IDLE``, [1] ``INGEST_BUSY``, [2] ``BANK0_FULL``,
       [3] ``BANK1_FULL``, [4] ``PIPE_BUSY``
   * - 0x008
     - ``WIN01``
     - RW
     - 0x7FFF_8000
     - [15:0] ``LO``, [31:16] ``HI``, signed
   * - 0x00C
     - ``WIN12``
     - RW
     - 0x7FFF_8000
     - [15:0] ``LO``, [31:16] ``HI``, signed
   * - 0x010
     - ``REFSLOPE``
     - RW
     - 0x0000_0000
     - [15:0] ``REF01``, [31:16] ``REF12``, signed
   * - 0x014
     - ``FSCALE_A``
     - RW
     - 0x0101_0101
     - ``SCALE[0]`` to ``SCALE[3]`` in bytes 0 to 3, unsigned
   * - 0x018
     - ``FSCALE_B``
     - RW
     - 0x0000_0101
     - [7:0] ``SCALE[4]``, [15:8] ``SCALE[5]``, [20:16] ``FSHIFT``
   * - 0x01C
     - ``THRESH``
     - RW
     - 0x0000_0080
     - [7:0] ``THRESH``, signed
   * - 0x020
     - ``EXTRAP``
     - RW
     - 0x0000_0000
     - [3:0] ``EXTRAP_SHIFT``, [11:8] ``BIN_SHIFT``
   * - 0x040
     - ``CNT_EVENTS``
     - RO
     - 0
     - Headers accepted
   * - 0x044
     - ``CNT_HITS``
     - RO
     - 0
     - Hits stored
   * - 0x048
     - ``CNT_DROPS``
     - RO
     - 0
     - Hits dropped at a full station
   * - 0x04C
     - ``CNT_FORMAT``
     - RO
     - 0
     - Beats dropped as format errors
   * - 0x050
     - ``CNT_CANDIDATES``
     - RO
     - 0
     - Candidates issued to the pipeline
   * - 0x054
     - ``CNT_SEEDS``
     - RO
     - 0
     - Seed words sent (trailers not counted)
   * - 0x1000 to 0x17FC
     - weight memory
     - RW
     -
     - Word w (0 to 63), lane l (0 to 7) at 0x1000 + 32 w + 4 l,
       bits [32 l + 31 : 32 l] of the 256-bit word
   * - 0x2000 to 0x27FC
     - window table
     - RW
     -
     - Entry e (0 to 255), lane l (0 or 1) at 0x2000 + 8 e + 4 l,
       bits [32 l + 31 : 32 l] of the 64-bit entry

Bits outside the fields read as 0.
Counters are 32 bits, wrap, and are cleared only by the core reset. Register
writes take effect at once. The memories keep their content through both
resets. Their content after power-up is undefined.

A count shows in ``CNT_EVENTS``, ``CNT_HITS``, ``CNT_DROPS`` and
``CNT_FORMAT`` from the second core cycle after the edge that transfers the
beat, in ``CNT_CANDIDATES`` from the cycle after the candidate's stamp, and in
``CNT_SEEDS`` from the cycle after the word is on the port.

``STATUS.IDLE`` is 1 when ``ENABLE`` is 0, the ingest is waiting for a
header, both bank sets are free, no weight copy is pending and no candidate or
trailer is in the enumerator or the pipeline. ``INGEST_BUSY`` is 1 in an
event and in the cycle after its last beat, so a header with ``hit_tlast``
high shows it for that one cycle. ``BANKn_FULL`` is 1 while bank set n holds
a complete event not yet walked, and ``PIPE_BUSY`` while the enumerator or
the pipeline holds work.

Weight sets
~~~~~~~~~~~

Set s (0 to 15) is words 4 s to 4 s + 3 of the weight memory. The layout is
fixed for the largest network (ten hidden neurons), and fields of neurons
that the design does not have are ignored.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 4 s
     - 48 m + 8 n + 7 : 48 m + 8 n
     - ``W[m][n]`` for m = 0 to 4, n = 0 to 5, signed
   * - 4 s + 1
     - 48 (m-5) + 8 n + 7 : 48 (m-5) + 8 n
     - ``W[m][n]`` for m = 5 to 9
   * - 4 s + 2
     - 16 m + 15 : 16 m
     - ``B[m]``, signed
   * - 4 s + 3
     - 8 m + 7 : 8 m
     - ``V[m]``, signed
   * - 4 s + 3
     - 95:80
     - ``BO``, signed
   * - 4 s + 3
     - 100:96
     - ``HSHIFT``
   * - 4 s + 3
     - 108:104
     - ``OSHIFT``

The window table entry e holds ``factor[L]`` and ``hw[L]`` for the four strip
layers as given under Scoring.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - A hit bank
     - ingest writes, enumerator reads
     - Never at once. A bank set belongs to the ingest while free or filling
       and to the enumerator from the end of its event until its walk ends.
   * - Weight memory
     - weight copy, AHB access
     - AHB memory accesses are served only with ``STATUS.IDLE`` = 1, when no
       copy can run. Otherwise they end with ERROR and change nothing.
   * - Window table
     - pipeline reads, AHB access
     - As for the weight memory.
   * - Settings registers
     - AHB write, event start
     - A write that ends before the enumerator starts an event is used by
       that event. The order of a write and an event start in the same core
       cycle is free (the event takes one value or the other, whole).
   * - ``CTRL.ENABLE``
     - AHB write, ingest
     - Clearing it in an event lets that event complete. ``hit_tready`` then
       stays low at the next header. Stored events are walked and the
       pipeline drains, so ``STATUS.IDLE`` becomes 1 without any further
       input.
   * - Counters
     - AHB read, counting
     - A read returns the value of one core cycle between the request and the
       answer.

Resets
------

Both clocks run during reset. Each domain's reset is asserted at once and
released by a two-stage synchronizer on its own clock. A reset must stay low
for at least two cycles of ``fabric_clk`` (6.7 ns), so that the other domain
sees it.

Core reset alone (``core_rst_n`` low, ``fabric_rst_n`` high):

* ``hit_tready`` and ``seed_tvalid`` fall at once.
* Every register of the core domain takes its reset value. Events in the bank
  sets and in flight are lost. The memories keep their content.
* A transfer that is waiting when ``core_rst_n`` falls ends with ERROR,
  unless the core's answer had already crossed to the fabric side, in which
  case it ends with that answer. A waiting memory write that ends with ERROR
  may have been carried out. Every transfer whose address phase is sampled
  while ``core_rst_n`` is low, or at the first rising edge of ``fabric_clk``
  after it rises, ends with ERROR. A transfer sampled at the second rising
  edge after the rise, or later, is served normally. No transfer waits longer
  than the reset lasts plus a few cycles.
* After the reset ``ENABLE`` is 0, so ``hit_tready`` stays low until it is
  written. The ingest then waits for a header.

Fabric reset alone (``fabric_rst_n`` low, ``core_rst_n`` high):

* ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the moment
  ``fabric_rst_n`` falls, and the slave ignores the bus. Every transfer whose
  data phase ends while the reset is low therefore ends OKAY, and a write
  among them may or may not be carried out. The master is expected to be in
  reset too.
* The core keeps processing. An access that the core has started is completed
  in the core, and its answer is discarded.
* A transfer in the first cycle after ``fabric_rst_n`` rises is accepted and
  served: ``ahb_hreadyout`` stays low in its data phase until the slave has
  left reset and the answer has come.

Both resets:

* When ``core_rst_n`` rises while the fabric domain is still in reset
  (``fabric_rst_n`` low, or before the second rising edge of ``fabric_clk``
  after it rises), the transfer sampled at the first rising edge of
  ``fabric_clk`` after the core rise is served or ends with ERROR.
