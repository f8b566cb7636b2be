Repairs of release 1.2
======================

Release 1.2.1 is release 1.2 with two repairs, laid out anew. This record
keeps how each defect was found at the ports, what caused it and how the
repair was checked. The layout and sign-off are in the release record
(Release run R7).

Cycles lost between events
--------------------------

The interface specification promises that no cycle is lost between events
k and k + 1 when k has at least four more candidates than k + 1 has beats
and k + 1 follows without a gap. We wrote a bench test for that rule from
the specification (``+test=event_boundary``): it drives sequences of events
with both windows open and every candidate kept, reads each word's stamp at
the port and judges every boundary that the rule covers. On release 1.2 it
fails at three boundaries::

    ERROR at 15720000 ps: tags 3 to 4: stamps 161 then 164, 2 cycles lost
    ERROR at 15720000 ps: tags 6 to 7: stamps 209 then 217, 7 cycles lost
    ERROR at 15720000 ps: tags 9 to 10: stamps 23 then 25, 1 cycles lost

The cause was two bounds on the start of an event that the rule left out. A
bank set's weight shadow and captured settings were held until the first
item of its event entered R12, the last stage that loads a per-event value,
so the next event of that bank set started at least 23 cycles after the
first item of the one before. And the enumerator started an event only when
its four-word copy had ended, at least 12 cycles after its header.

We traced where each per-event value is loaded (the table of per-stage
copies in the specification, section Event contexts). Two events of one
bank set can have first stamps only six cycles apart (a header alone, an
event of five candidates, a header alone), so no fixed number of shadows
can hold every context that is still being loaded. Instead the values now
leave the shared context early and travel with the event:

* ``THRESH`` and ``EXTRAP_SHIFT`` ride in the item flags from the candidate
  register on (12 bits more in every stage's flags);
* the output neuron's ``V``, ``BO`` and ``OSHIFT`` are copied out of shadow
  word 3 at R5, with ``HSHIFT``, and follow the first item to R6, R7 and R8
  (111 flip-flops);
* the context is released when the event's first item enters the candidate
  register, and the copy's word w lands on the (3 + w)th edge after its
  start, after the last read of that word;
* a shadow is held from the start of its copy, and the event may start in
  the next cycle, since its first item reaches R3 eight cycles after the
  event's start, when every word has landed.

With that the three failing boundaries passed. We then added three
sequences in which a header alone waits for its bank set behind an event
of exactly five candidates. Two of those boundaries still lost one cycle,
because the copy started in the cycle after the header's request. Starting
the copy in the header's own cycle closed them. The bench then passed all
sixteen items (twelve runs), with 1.2's cases unchanged and every word
bit-exact against the model. The fault ``copy_after_header`` puts the
one-cycle start back, and ``event_boundary`` fails on it.

.. list-table:: Boundaries judged by ``event_boundary``
   :header-rows: 1

   * - Boundary
     - Release 1.2
     - Release 1.2.1
   * - 3 x 3 x 3, header, 1 x 3 x 3, 2 x 1 x 1
     - 2 cycles lost before the fourth
     - none lost
   * - header, 2 x 2 x 3, 1 x 1 x 1
     - 7 cycles lost before the third
     - none lost
   * - 5 x 4 x 1, 2 x 5 x 1, 2 x 1 x 1
     - 1 cycle lost before the third
     - none lost
   * - 2 x 2 x 3 four times, 4 x 4 x 4, 1 x 1 x 57
     - none lost
     - none lost
   * - headers alone behind five-candidate events (three sequences)
     - not run on 1.2
     - none lost

Synthesis of the repaired RTL gave 57,795 cells against 1.2's 57,606. The
mutant check on the repaired sources passes with the three survivors of
1.1. One of them (``load_bias`` stuck at 1) stays silent for a new reason,
since a shadow can now be rewritten soon after its event has been walked:
the bias word lands at least one edge after the event's last item has
taken its bias (one edge at the closest in the bench, measured by a
simulation that printed both events). The verification notes say so.

A transfer sampled in a fabric reset
------------------------------------

A bench test (``+test=fabric_reset_edge``) samples a write to ``THRESH`` at
the last ``fabric_clk`` edge of a fabric reset and releases the reset 1.0 ns
after that edge. On release 1.2 it fails with four errors:
``ahb_hreadyout`` falls between edges at the release, is low just after it,
the write does not end OKAY at the next edge, and ``THRESH`` reads 0x5A.

The address-phase capture in ``ahb_bridge`` had no reset and loaded while
``fabric_rst_n`` was low, so its valid flag was set when the reset rose
while the state machine was still in its synchronized reset, and
``ahb_hreadyout`` fell with the raw reset. The raw ``fabric_rst_n`` now
clears the flag at every edge at which it is low. The flag is an ordinary
flip-flop with a synchronous clear, because no ASAP7 scan flip-flop has an
asynchronous one. The test passes, every other run passes with the same
word and transfer counts, and the fault ``capture_kept_in_reset`` makes it
fail again. Releases 0.2 ns to 3.2 ns after an edge were simulated once in a
scratch copy and passed; the bench keeps the 1.0 ns case only. The new path
from the raw reset into the flag is listed as a crossing of scheme
``other``.

Not checked
-----------

* The event test judges the boundaries of seven sequences, not every
  event pair the rule covers. No formal proof of the rule was made.
* The flag of the capture samples the raw reset as data and can go
  metastable when the release falls in its setup window. It then has the
  rest of a fabric cycle to settle.
