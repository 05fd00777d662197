bank-01: the one-bank figure at every queue depth
=================================================

Run synth-02 measured the bench's one-bank figure at 0.498 with 16 queue
entries and 0.501 with 32, while the specification holds hit throughput
independent of ``INGRESS_DEPTH`` from 16 to 48. We ran the ``bank`` run of
the bench with the simulator on the RTL of commit 034afb5 at depths 16, 20,
24, 32 and 48, and printed, for every core cycle of the measured stream,
bank 0's SRAM enables, the read-modify-write grant, the read-modify-write
queue and the ingress queue's occupancy, beside the cycle of every accepted
event.

Cause
-----

The bank is never free while an event waits. Once the ingress queue is
full, bank 0 alternates read and write on every cycle to the end of the
stream, at every depth: zero idle bank cycles inside the measured window. The
loss was in the figure's window. The queue frees its entries in order, so
they come free in groups, and acceptance follows a pattern of stalls: at 16
entries the gaps between accepted events repeat as 1, 1, 2, 4 (four events in
eight cycles), at 32 entries as 1, 3 (two in four). The figure counted from
the first stall after the warm-up to the last stall. With two stall lengths
in one period, the window began after a short stall and ended after a long
one, so it held 51.25 periods at depth 16 (205 events in 412 cycles, 0.498).
At 32 it began in the ramp before the queue was full (0.501).

Depth 16, start and end of the old window (bank 0 ``ce``/``we``, grant,
read-modify-write queue, ingress count, port ready):

.. code-block:: text

   BANK 3686 ce=1 we=1 go=0 read=0 same=0 rmwq=2 ingress=16 issue=0 ready=0 valid=1
   BANK 3687 ce=1 we=0 go=1 read=1 same=0 rmwq=2 ingress=15 issue=1 ready=1 valid=1 ACCEPT  <- window start, after a 2-cycle gap
   BANK 3688 ce=1 we=1 go=0 read=0 same=0 rmwq=1 ingress=16 issue=1 ready=0 valid=1
   BANK 3689 ce=1 we=0 go=1 read=1 same=0 rmwq=1 ingress=16 issue=1 ready=0 valid=1
   BANK 3690 ce=1 we=1 go=0 read=0 same=0 rmwq=1 ingress=16 issue=0 ready=0 valid=1
   BANK 3691 ce=1 we=0 go=1 read=1 same=0 rmwq=2 ingress=15 issue=1 ready=1 valid=1 ACCEPT
   ...
   BANK 4096 ce=1 we=1 go=0 read=0 same=0 rmwq=1 ingress=16 issue=1 ready=0 valid=1
   BANK 4097 ce=1 we=0 go=1 read=1 same=0 rmwq=1 ingress=16 issue=1 ready=0 valid=1
   BANK 4098 ce=1 we=1 go=0 read=0 same=0 rmwq=1 ingress=16 issue=0 ready=0 valid=1
   BANK 4099 ce=1 we=0 go=1 read=1 same=0 rmwq=2 ingress=15 issue=1 ready=1 valid=1 ACCEPT  <- window end, after a 4-cycle gap

   gaps between accepted events, depth 16:  ...3 1124 1124 1124 ... 1124 1
   gaps between accepted events, depth 32:  ...2 11 3131 3131 ... 3131

Fix
---

The RTL is unchanged. The figure's window now holds whole periods of the
stall pattern: the period is found at the last stall and followed back as
far as it repeats, but not before the first stall after the warm-up. The
definition stands once in the design specification (Targets), with its
reason, and is the same at every depth. Before and after, on the same RTL:

.. list-table::
   :header-rows: 1

   * - INGRESS_DEPTH
     - old window
     - whole periods
     - idle bank cycles in the window
   * - 16
     - 0.498
     - 0.500
     - 0
   * - 20
     - 0.500
     - 0.500
     - 0
   * - 24
     - 0.498
     - 0.500
     - 0
   * - 32
     - 0.501
     - 0.500
     - 0
   * - 48
     - 0.500
     - 0.500
     - 0

A least-squares slope through the same cycles gave 0.49997 to 0.50005, also
phase-bound, so it was not taken. ``make throughput`` now runs the ``bank``
and ``resident`` runs at 16, 32 and 48 entries with the simulator in the
landing checks and fails below 0.5 and 1.0. It first runs a copy of the
pending cache that loses one bank cycle in 63, and must fail on it (0.490).
A fault that blocks one grant in 64 was not caught, because with an even
period it always fell on a write cycle, in which no grant can issue, and so
cost nothing: the figure was right to stay at 0.500.

With every throughput goal met at 16 entries, the RTL now takes
``INGRESS_DEPTH`` = 16, the depth nearest the instance estimate (run synth-03).
