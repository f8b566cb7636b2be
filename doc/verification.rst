OVIEDO-DSS verification
=======================

The slice is verified at its ports against a bit-exact Python reference model
(``model/oviedo_model.py``), written from the interface specification. The
generator ``model/gen_cases.py`` writes the stimulus and the expected words of
every bench run into ``tests/cases/``. The testbench ``tb/oviedo_dss_tb.sv``
drives the hit stream and the AHB port from those files, and compares every
seed word (all 128 bits and ``seed_tlast``) in order. It also checks the
latency of every word from its stamp, the stated gaps between candidates, and
that no handshake on either stream completes while ``core_rst_n`` is low.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``normal``
     - 40 events of random sizes with interleaved stations and idle gaps, a
       weight-set change every event over all 16 sets, register and memory
       read-back
   * - ``boundary``
     - Back-to-back events whose weight sets differ only in biases, then only
       in shifts; settings written while two events are in flight; a
       late-found triplet followed at once by an event with new settings
       (design review R1 and S1)
   * - ``limits``
     - Empty events and stations, format errors of every kind, window edges,
       saturation, clamps and round-half-up ties, full stations and overflow,
       an empty event on the beat after another event
   * - ``narrow``
     - Trailing hits with partners but no triplets (R2), the R9 example, wraps
       at the list end and at a window edge; prints
       ``FIGURE narrow_throughput_permille``
   * - ``workload``
     - 56 back-to-back events from 2 x 2 x 3 to 8 x 8 x 8 hits with open
       windows, the threshold at its minimum and a set change every event;
       prints ``FIGURE throughput_permille`` and ``FIGURE latency_cycles``
       (R3)
   * - ``core_reset``
     - Core resets asserted 0.2 ns after a handshake edge in traffic, accesses
       in each of the first four fabric cycles after release, a sweep of
       resets across a waiting read (R4, R6, S2)
   * - ``fabric_reset``
     - Fabric resets during traffic and mid-read, a NONSEQ in the first cycle
       after the release, writes cut short (S3)
   * - ``ahb_rules``
     - Reset values and every read-write bit, read-only registers, bad size,
       alignment and address, memory access refused while not idle,
       pipelined transfers
   * - ``disable``
     - Enable cleared mid-event, drain, idle, memory load, restart (S4)

Results on commit 9b1ac16 and in the full sign-off of run F1: every run passes,
``throughput_permille`` is 1000, ``latency_cycles`` 14 and
``narrow_throughput_permille`` 119. Coverage passes the 90% bar on lines and
branches.

Mutants
-------

The mutant check passes its bars. One survivor of the first draw (the
completed event's bank set loaded a cycle late) led to a new case in
``limits`` and is now caught. Three survive, and we found no port-visible
behaviour that tells them apart from the design:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports catches it
   * - ``u_ahb_bridge.start_request`` stuck at 1 in the load of the held
       request
     - The held address and data then follow the captured address phase in
       every cycle. An AHB master must hold them during wait states, and the
       core side takes them once per request, so a compliant master never
       shows the difference.
   * - ``u_fabric_reset.meta`` never reset
     - The fabric domain then leaves reset one edge early. The only effect at
       the ports is one wait state less on a transfer in the first cycle after
       the release, and the number of wait states is not specified.
   * - ``u_hidden.neuron[0].u_neuron.load_bias`` stuck at 1
     - The bias copy then reloads every cycle from the same shadow. A shadow is
       rewritten only after its bank set has been walked and refilled, by
       which time the event's last item has passed the bias stage by at least
       two cycles.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - No output unknown after reset, four-state (Icarus)
     - ``make fourstate``
     - ``tests/faults/enable_without_reset.patch`` (a fault of the sign-off
       configuration)
   * - Floorplan and scan targets on the placed database
     - ``make check``
     - ``make check-broken``: the window table moved 6 um from the east edge
       and a hit bank turned by 90 degrees
   * - Scan shift through every chain of a netlist (``NETLIST=``, the placed
       one by default), with the chain's length and inversion parity
     - ``make scanshift``
     - ``make scanshift-broken``: chain 5 bypasses one flip-flop

The scan shift simulation builds its cell models from the kit's Liberty files
at run time with Yosys, holds both resets low for four shift cycles (the reset
synchronizers are on no chain) and then shifts a pseudo-random pattern through
every chain at 100 MHz. On the placed netlist of run P6 chains 0 to 13 have
359 flip-flops and invert, chain 14 has 360, and chain 15 (``fabric_clk``)
has 106. Capture is not simulated.

In the full sign-off of run F1 every bench run also passed on the
synthesized and on the routed netlist (``gatesim``), from three random starts
and from all ones, so the latency of 14 cycles was checked on every word of
the routed netlist as well. The scan shift also passed on the routed netlist.
Not covered: scan capture, and timing-annotated netlist simulation, which
the sign-off flow does not use.
