Mysore-VLPI interface
=====================

Mysore-VLPI delivers virtual LPIs. It takes translated events from the ITS
translation stage on its west edge, looks up the target vPE and the LPI
configuration, and either presents a virtual interrupt to the redistributor
fabric on its east edge or records the interrupt in the vPE's pending table and
rings the vPE's doorbell. Commands on the west edge make vPEs resident, make
them non-resident and start recounts. Tables live in memory behind an AXI4
master on the south edge. Registers are reached over a byte-wide register ring
on the north edge.

This note states what is seen at the ports and in the registers. Unit
structure, the floorplan and the clocking are in the design specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (1.25 ns). Every port except the ring and scan
       ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released through a
       two-stage synchronizer on ``clk``.
   * - ``rst_por_n``
     - in
     - Power-on reset, active low, released through a two-stage synchronizer
       on ``clk``. Asserted with ``rst_n`` at power-up, after manufacturing
       test and whenever the mesh stop is reset, and never while the mesh stop
       runs.
   * - ``clk_ring``
     - in
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low, asserted asynchronously and released through a
       two-stage synchronizer on ``clk_ring``. Asserted at power-up with the
       others.

Every valid/ready port transfers on a rising edge at which both valid and ready
are high. A valid, once high, stays high with its data unchanged until the
transfer. Ready may change at any time. No output depends combinationally on an
input, except ``scan_out`` on ``scan_en`` (see Scan and test).

Event port (west)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``its_evt_valid``
     - in
     - 1
   * - ``its_evt_ready``
     - out
     - 1
   * - ``its_evt_data``
     - in
     - 48

.. list-table:: Event word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - op
     - 00 clear, 01 set, 10 and 11 rejected
   * - 45:30
     - VM ID
     - selects the VM's LPI configuration table
   * - 29:14
     - vPE ID
     - selects the vPE entry and its pending page
   * - 13:0
     - INTID
     - virtual INTID, valid from 8192 to 16383

An event with a rejected op or an INTID below 8192 is accepted, dropped and
counted in ``EVENTS_REJECTED``. It has no other effect. Every other event is
counted in ``EVENTS_ACCEPTED`` and takes effect as below.

The ingress queue holds ``INGRESS_DEPTH`` events, 16 in this block. Entries
are freed in acceptance order, so ``its_evt_ready`` can fall before the queue
holds that many waiting events when younger ones retired first. The virtual
interrupt queue at the east port holds 5, so with ``rd_virq_ready`` low the
port accepts exactly 21 resident hits before ``its_evt_ready`` falls.
``its_evt_ready`` is also low while the core is in reset and while memory
BIST runs.

An event that waits for a fill, or behind a recount of its own vPE, holds its
entry, and no younger entry is freed before it retires. Events of other vPEs
are still accepted and presented behind it, but only until the queue is full,
which at 16 entries is after 15 younger events. The rate of one resident hit a
cycle therefore holds only while no accepted event waits, and behind a waiting
event the rest of a stream waits for the fill or the recount.

Every event of one vPE must carry the same VM ID, because doorbell checks of
the vPE's page use the VM ID of the latest set to it.

Command and response ports (west)
---------------------------------

``its_cmd_valid``, ``its_cmd_ready`` and ``its_cmd_data[31:0]`` carry commands
of one or two beats. ``its_rsp_valid``, ``its_rsp_ready`` and
``its_rsp_data[31:0]`` carry one response for every command, in command order.

.. list-table:: First beat of a command
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:12
     - vPE ID
   * - 11:7
     - zero
   * - 6:0
     - target CPU interface (SCHEDULE only, else zero)

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Effect
   * - 1
     - SCHEDULE
     - 2
     - Makes the vPE resident on the given CPU interface, writes its vPE entry
       through to memory, clears the doorbell checks of its page and runs a
       recount. The second beat holds the VM ID in bits 15:0.
   * - 2
     - RECOUNT
     - 2
     - Runs a recount of a resident vPE. The second beat holds the VM ID. On a
       non-resident vPE it does nothing and answers with status 2.
   * - 3
     - DESCHEDULE
     - 1
     - Makes the vPE non-resident and writes its entry, with the resident bit
       cleared and the other fields unchanged, through to memory.
   * - 4
     - INV_VPE
     - 1
     - Drops the cached copy of the vPE entry, so the next use reads memory.
       When the block holds the vPE's pending page, the entry is read again
       before the response, and later fills, write-backs and doorbells of the
       page use its pending table base and doorbell INTID.
   * - 5
     - INV_CONFIG
     - 1
     - Drops every cached configuration line. The vPE ID field is ignored.
   * - 6
     - SYNC
     - 1
     - Completes when every older event has retired, no doorbell check is
       left, every dirty pending line has been written back and every AXI
       write has its response.

Any other opcode is one beat, is answered with status 1 and has no effect.
The second beat of a two-beat command is taken as it comes, whatever its bits
31:16 hold.

.. list-table:: Response word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - that of the command
   * - 27:12
     - vPE ID
     - that of the command
   * - 11:8
     - status
     - 0 done, 1 unknown opcode, 2 vPE not resident (RECOUNT)
   * - 7:1
     - zero
     -
   * - 0
     - found
     - SCHEDULE and RECOUNT: a virtual interrupt was presented

A recount walks the vPE's pending page. Among the IDs that are pending and
enabled it picks the one with the lowest priority value, and the lowest INTID
among equals. That ID is presented as a virtual interrupt of kind recount, its
pending bit is cleared, and the command is answered with found set once the
virtual interrupt has been transferred. With no candidate the command is
answered with found clear and nothing is presented.

SYNC, SCHEDULE and RECOUNT are answered only after every doorbell already
rung for older events has been transferred, and a SYNC also after every
doorbell check has been made, so a stalled ``rd_db`` port delays those
responses.

Virtual interrupt and doorbell ports (east)
-------------------------------------------

``rd_virq_valid``, ``rd_virq_ready``, ``rd_virq_data[47:0]`` and
``rd_db_valid``, ``rd_db_ready``, ``rd_db_data[31:0]``.

.. list-table:: Virtual interrupt word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - kind
     - 00 clear, 01 set, 10 recount result, 11 never sent
   * - 45:39
     - target
     - CPU interface from the vPE entry
   * - 38:23
     - vPE ID
     -
   * - 22:9
     - INTID
     -
   * - 8:1
     - configuration byte
     - the ID's byte, bits 7:2 priority, bit 0 enable
   * - 0
     - zero
     -

.. list-table:: Doorbell word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - doorbell INTID from the vPE entry
   * - 15:0
     - vPE ID

Memory tables
-------------

All tables are little endian. ``CFG_BASE`` is aligned to 512 MiB and
``VPE_BASE`` to 512 KiB, and both come from registers.

.. list-table::
   :header-rows: 1

   * - Table
     - Address of an entry
     - Entry
   * - LPI configuration
     - ``CFG_BASE + VM_ID * 8192 + (INTID - 8192)``
     - one byte an ID: priority in bits 7:2, enable in bit 0
   * - vPE table
     - ``VPE_BASE + vPE_ID * 8``
     - 64 bits: doorbell INTID in 15:0, pending table base address bits 47:16
       in 47:16, target CPU interface in 54:48, resident in 55, zero in 63:56
   * - pending page
     - ``PT_BASE + 1024 + (INTID - 8192) / 8``
     - one bit an ID, bit ``INTID % 8`` of the byte

Event outcomes
--------------

An event is looked up in the vPE table and, for a resident vPE, in the
configuration table.

.. list-table::
   :header-rows: 1

   * - vPE
     - op
     - Outcome
   * - resident
     - set
     - a virtual interrupt of kind set with the ID's configuration byte, enabled
       or not; the pending page is unchanged
   * - resident
     - clear
     - a virtual interrupt of kind clear with the configuration byte, and the
       ID's pending bit is cleared
   * - non-resident
     - set
     - the pending bit is set; if it was clear and the ID is enabled, a
       doorbell follows
   * - non-resident
     - clear
     - the pending bit is cleared; nothing is sent

Doorbells are deferred. A set that newly sets a bit marks its 64-ID word for a
doorbell check, and checks are made when the configuration arrays are free. A
check rings the vPE's doorbell if any pending ID of the word is enabled at the
time of the check. So the rules are these:

- A doorbell is rung when it enters the doorbell output queue. Events count
  by the time they take effect, not by the time they are accepted.
- A doorbell for a vPE is rung only while the vPE is non-resident and its page
  holds an enabled pending ID that was set while it was non-resident. Pending
  bits already in memory when a page is read count as set while the vPE was
  non-resident.
- After a set that newly sets an enabled ID of a non-resident vPE, at least one
  doorbell for that vPE is rung before the response of any later SYNC, unless
  before that the ID is cleared or the vPE is scheduled or recounted.
- Several doorbells for one vPE may be rung, and their order against virtual
  interrupts and responses is free.

Latency
-------

An event that finds the ingress queue empty, the vPE entry and the configuration
line cached and ``rd_virq_ready`` high is presented at most 7 cycles after the
edge that accepts it, whether or not a recount runs. Resident events are
accepted and presented at one a cycle with the pending banks in any order,
and non-resident events at one every two cycles on each pending bank, up to
one a cycle. Two streams miss these rates. Resident clears to words that
hold pending bits fall below one a cycle when more than half of those going
to one pending bank find no queued clear of their word, down to 0.559 a
cycle with clears to random words of one bank. Non-resident events spread
at random over two banks run at 0.964 a cycle. A pending bank takes one
word's read-modify-write every two cycles.

Order and collisions
--------------------

- Events for one vPE take effect in the order accepted. Events for different
  vPEs may overtake each other, for example when one waits for a memory read.
- A command takes its place among events at its first beat. An event and a
  command beat accepted at the same edge count as event first, and events
  accepted between the two beats of a command come after it.
- A command takes effect after every event accepted before it has retired, and
  before any event accepted after it. Events accepted after a SCHEDULE or
  RECOUNT for the same vPE take effect after the recount's result.
- Two events to one pending word, back to back, both take effect: the second
  sees the first one's write.
- A fill and an event to the same pending line: the event takes effect on the
  filled data.
- Memory is read for a vPE entry or pending line only after every earlier
  write to that address has its response.
- A recount and events for other vPEs run side by side.
- A SCHEDULE clears the doorbell checks of its page, so no doorbell for an
  event before it is rung after its response.
- A page slot is not given to another vPE while an event, the recount or a
  doorbell check holds it. Its dirty lines are written back first.

Register ring (north)
---------------------

The ring carries bytes on ``ring_in_data[7:0]`` and ``ring_out_data[7:0]``,
with ``ring_in_frame`` and ``ring_out_frame`` high on every byte of a packet.
Packets are separated by at least one idle byte (frame low). Every packet passes
through the block with a delay of exactly 2 ``clk_ring`` cycles, changed or not.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - hop count
   * - 1
     - bits 7:6 type (00 read request, 01 write request, 10 read response,
       11 write response), bits 3:0 status in a response, zero in a request
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

A request has all seven bytes. A request with a hop count above zero leaves
with the count decreased by one and is otherwise unchanged. A request with hop
count zero is for this block, which turns it into its response in place: the
type becomes a response, the status is filled in and a read response carries
the data. Responses pass unchanged.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done; a read response carries the data
   * - 1
     - read started or still in progress; send the read again
   * - 2
     - the core is in reset; nothing was done
   * - 3
     - unknown address, or a write to a read-only register
   * - 4
     - an earlier access is still crossing to the core; nothing was done

With both clocks at their rated periods an access has crossed within 7
``clk_ring`` cycles of the edge that takes its status byte (a read) or its
last data byte (a write), so status 4 is seen only by a request whose status
byte is taken within that time. The 7 cycles are 1 to raise the request and 3
each for the acknowledge to rise and to fall (two synchronizer stages and the
cycle that takes it), since the core side's part of each half ends within one
``clk_ring`` period: at most 6 ``clk`` cycles (7.5 ns) up, for a missed
capture, the request's two synchronizer stages, two cycles of register access
and the acknowledge, and 4 (5 ns) down. A read has therefore crossed before
the next request's status byte arrives, and status 4 is seen only by a request
that follows a write after at most four idle bytes.

Status 3 comes before status 4. A request answered with status 2, 3 or 4
changes nothing and ends no read.

A read is answered with status 1 the first time, and with the data (status 0)
by a later read of the same address once the value has crossed. A read answered
with its data ends that read, so the next read of the address starts a new one.
A read of another readable register, or an accepted write, in between also
ends a read whose data were not collected. A read of ``BIST_CTRL`` follows the
same protocol and returns 0.

A write is answered with status 0 when it is accepted for the crossing. Its
data follow the status byte, so it is passed to the core clock domain after its
last byte and takes effect within a few core cycles. A write still crossing
when the core is reset may be lost.

The ring side sees the core reset through a two-stage synchronizer, so status 2
can start and end up to three ``clk_ring`` cycles after the core reset does.
Status 2 comes before every other status, so a read of ``BIST_CTRL`` and a
request to an unknown address also get status 2 while the core is in reset.

An access crossing when either side is reset ends in one of these ways, and in
no other:

- A write that reaches the core before the core reset is cleared by it. A
  write still crossing is dropped. A core reset can be shorter than a
  ``clk_ring`` period, and the ring side can then miss it and answer no status
  2. A write accepted around such a reset can take effect after it, as if it
  had been made after the reset.
- A read crossing at a core reset or a ring reset is dropped, and the next read
  of the address is answered with status 1 again. A read whose data have
  crossed but were not collected is dropped as well, unless the ring side
  missed a core reset shorter than a ``clk_ring`` period. The data of an old
  read are never returned for a later one.
- Status 4 is not returned for a request that starts more than eight
  ``clk_ring`` cycles after either reset has ended, unless a newer access is
  crossing.

``ring_out_frame`` is low from the first ``clk_ring`` edge after ``rst_ring_n``
falls, so ``clk_ring`` must run during the reset. The rest of a packet cut by
the reset leaves unchanged from the third ``clk_ring`` edge after
``rst_ring_n`` rises (the fourth when the rise comes too close to the first
edge for the synchronizer to take it), and its bytes before that edge are
dropped. A write already passed to the core may still take effect.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0x564C5049
     - fixed value
   * - 0x01
     - ``CFG_BASE``
     - read, write
     - 0
     - bits 18:0 are address bits 47:29 of the configuration tables
   * - 0x02
     - ``VPE_BASE``
     - read, write
     - 0
     - bits 28:0 are address bits 47:19 of the vPE table
   * - 0x03
     - ``STATUS``
     - read
     - 
     - bit 0 ports open, bit 1 recount running, bit 2 AXI idle, bit 3 a
       doorbell check is pending
   * - 0x04
     - ``EVENTS_ACCEPTED``
     - read
     - 0
     - events accepted with a valid op and INTID
   * - 0x05
     - ``EVENTS_REJECTED``
     - read
     - 0
     - events dropped at the port
   * - 0x06
     - ``VIRQS_SENT``
     - read
     - 0
     - transfers on the virtual interrupt port
   * - 0x07
     - ``DOORBELLS_SENT``
     - read
     - 0
     - transfers on the doorbell port
   * - 0x08
     - ``COMMANDS_DONE``
     - read
     - 0
     - transfers on the response port
   * - 0x09
     - ``AXI_ERRORS``
     - read
     - 0
     - R beats and B responses with an error response
   * - 0x0A
     - ``BIST_CTRL``
     - write
     - 
     - writing 1 to bit 0 starts memory BIST
   * - 0x0B
     - ``BIST_STATUS``
     - read
     - 0
     - bit 0 busy, bit 1 done, bit 2 pass, bits 26:16 failing macros
   * - 0x0C
     - ``BIST_FAIL``
     - read
     - 0
     - first failing compare of memory BIST

Counters are 32 bits wide and wrap. The failing-macro bits are, from bit 16
up: vPE ways 0 and 1, configuration banks 0 to 3, configuration tag, pending
banks 0 to 3. Addresses 0x0D to 0xFF are unknown. Release 1.0 has no
``BIST_FAIL``, and 0x0C is unknown there.

Memory BIST
-----------

Writing ``BIST_CTRL`` starts this sequence, with ``BIST_STATUS`` busy from the
write to the end:

1. ``its_evt_ready`` and ``its_cmd_ready`` go low.
2. Every accepted event retires and every accepted command completes, with any
   recount.
3. Every doorbell check is made, so its doorbell rings if it should.
4. Every dirty pending line is written back and every AXI response received.
5. A March C- with solid backgrounds (all zeros, then all ones) runs on all
   eleven SRAMs at ``clk`` speed, 2,560 operations on each.
6. Every cache valid, dirty and LRU bit, every doorbell check, every page tag and
   the pending summary are cleared.
7. The ports open again. ``BIST_STATUS`` shows done, and pass if no macro
   failed.

A command whose first beat was accepted before step 1 still has its second
beat accepted. The march starts only when the AXI master is idle, reads
included.

A start clears done, pass and the failing-macro bits and sets busy, in one
core cycle. A start while BIST runs is ignored and clears nothing.

A core reset clears ``BIST_STATUS`` and ``BIST_FAIL``, so the result must be
read before any core reset. A core reset during the march stops it, both
registers then read 0 and the caches start empty, as after any core reset.
A ring reset alone does not touch the march or either register, and they can
be read once the ring is out of reset.

First failure
~~~~~~~~~~~~~

``BIST_FAIL`` holds the first failing compare since the last BIST start. The
march runs the same operation on all eleven SRAMs in the same cycle, in this
order:

.. list-table:: March elements
   :header-rows: 1

   * - Element
     - Addresses
     - At each address
   * - 0
     - 0 up to 255
     - write 0
   * - 1
     - 0 up to 255
     - read 0, write 1
   * - 2
     - 0 up to 255
     - read 1, write 0
   * - 3
     - 255 down to 0
     - read 0, write 1
   * - 4
     - 255 down to 0
     - read 1, write 0
   * - 5
     - 0 up to 255
     - read 0

A read fails when any bit of the word differs from the expected value.

.. list-table:: ``BIST_FAIL``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31
     - ``valid``
     - a read has failed since the last BIST start
   * - 30:17
     -
     - reserved, read as 0
   * - 16
     - ``several``
     - more than one SRAM failed on that read
   * - 15:12
     - ``macro``
     - the failing SRAM, numbered as the failing-macro bits of
       ``BIST_STATUS`` (0 for bit 16 up to 10 for bit 26), the lowest number
       when several failed
   * - 11
     - ``background``
     - 0 when the failing read expected all zeros, 1 when it expected all
       ones
   * - 10:8
     - ``element``
     - element of the failing read, 1 to 5
   * - 7:0
     - ``address``
     - word address of the failing read

All fields are 0 while ``valid`` is 0. For example, a bit of word 0x5A of the
configuration tag stuck at 1 first fails in element 1, and ``BIST_FAIL`` then
reads 0x8000615A. A bit of word 0x81 of vPE way 1 stuck at 0 first fails in
element 2 and gives 0x80001A81.

- A BIST start clears ``BIST_FAIL`` in the same core cycle in which it clears
  the failing-macro bits and sets busy.
- The first failing read of the march is captured in the core cycle in which
  its SRAM's failing-macro bit is set. Later failures, in any SRAM, leave the
  register unchanged until the next start.
- A read of ``BIST_FAIL`` returns the value held in one core cycle, the one in
  which the read reaches the core after the request answered with status 1.
  During the march it returns either 0 or the complete first failure, never a
  mix of the two.
- The value is stable from the cycle after the capture until the next BIST
  start or core reset, so a read made after ``BIST_STATUS`` shows done returns
  the final value.
- Once ``BIST_STATUS`` shows done, ``valid`` is 1 exactly when pass is 0, and
  the failing-macro bit named by ``macro`` is set.

AXI4 master (south)
-------------------

.. list-table::
   :header-rows: 1

   * - Transfer
     - ID
     - Address
     - LEN, SIZE, BURST
     - Strobes
   * - vPE entry read
     - any
     - 32-byte aligned
     - 0, 5, INCR
     -
   * - configuration line read
     - any
     - 64-byte aligned
     - 1, 5, INCR
     -
   * - pending line read
     - any
     - 32-byte aligned
     - 0, 5, INCR
     -
   * - pending line write-back
     - any
     - 32-byte aligned
     - 0, 5, INCR
     - all 32 bytes
   * - vPE entry write-through
     - any
     - 32-byte aligned
     - 0, 5, INCR
     - the entry's 8 bytes

Reads and writes may be outstanding together, and responses with different IDs
may return in any order. ``axi_awvalid`` and ``axi_wvalid`` may rise in either
order. An R beat or B response with an error response is counted in
``AXI_ERRORS``, and its data is used as it came.

Reset
-----

``its_evt_ready`` and ``its_cmd_ready`` are low at the second ``clk`` edge
after ``rst_n`` falls, and ``its_rsp_valid``, ``rd_virq_valid`` and
``rd_db_valid`` fall at that edge. All five stay low until ``rst_n`` is high
and the AXI master has drained. An event or command beat taken at the first
edge is dropped by the reset, because closing the west ports at that edge
would need a path from ``rst_n`` to an output. The drain works as follows. On ``rst_n`` low the AXI master stops issuing,
sends every W beat owed to an accepted AW, and accepts and drops R beats and B
responses until nothing is outstanding, or until 1024 cycles have passed. Only
then are its channels reset. If the drain ends on the limit, later responses
are accepted and dropped, and one that arrives after the reset ends can be taken
for a new transfer with the same ID. The core stays in reset until ``rst_n`` is high and
the drain has ended, so the first event is accepted only then. Cached state,
registers and counters return to their reset values, and pending lines that were
not written back are lost. A core reset drops a two-beat command whose second
beat has not been taken, and the ITS must not send that beat after the reset.

The bound of 1,024 cycles counts from the first ``clk`` edge at which the
synchronized ``rst_n`` is seen low. ``rst_n`` falling again while the drain
runs neither restarts nor extends it. When the drain ends the core stays in
reset for as long as ``rst_n`` is low.

At power-up the AXI master's state is random, so a drain could send W beats
that belong to no address. ``rst_por_n`` low therefore resets the AXI master
without a drain, by the second ``clk`` edge, and holds the core in reset like
``rst_n``. A later ``rst_n`` alone drains as above.

A ring reset alone clears the ring interface and any access in flight on the
ring side. The core keeps running, and its registers keep their values.

A later ``rst_n`` or ``rst_ring_n`` pulse must last at least one period of its
clock. The synchronizer stretches it to a reset of at least two cycles, so a
pulse that reaches the synchronizer gives a full reset, and a shorter one is
either ignored or gives a full reset.

Power-up and reset sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets of the core are synchronous, so the outputs are unknown until the
clocks have run with the resets asserted.

- At power-up ``rst_n``, ``rst_por_n`` and ``rst_ring_n`` are asserted
  together and held, with both clocks running and ``scan_en`` and
  ``test_mode`` low, for at least 16 rising edges of ``clk`` and 2 of
  ``clk_ring``. The ring side must see its reset before the core leaves its
  own, because the crossing request reaches the core through an unreset
  synchronizer.
- ``its_evt_ready``, ``its_cmd_ready``, ``its_rsp_valid``, ``rd_virq_valid``,
  ``rd_db_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are low
  from the second rising ``clk`` edge of the reset, and ``ring_out_frame`` from
  the first ``clk_ring`` edge. Before that they are unknown. The mesh stop is
  reset with the block at power-up, so that no transfer completes at the first
  two edges.
- ``rst_n`` and ``rst_por_n`` may be released in either order and at any
  edges. The AXI master leaves its hold state only when both are released, and
  a drain starts only from the running state.
- ``rst_por_n`` resets the AXI master without a drain. An AW whose W beat is
  still owed is abandoned, and R beats and B responses of transfers issued
  before the reset can be taken for new ones. ``rst_por_n`` is therefore
  asserted only while the mesh stop is also in reset, and a reset of the block
  alone while the mesh stop runs is ``rst_n`` alone.
- ``scan_en`` and ``test_mode`` must be low for every ``clk`` edge of a reset
  that is counted above. With ``scan_en`` high the registers take their scan
  inputs instead of their reset values.

Scan and test
-------------

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are for
manufacturing test. In functional use ``scan_en`` and ``test_mode`` are low.
Each ``scan_out`` is low while ``scan_en`` is low, and ``scan_in`` is read
only while ``scan_en`` is high. Each ``scan_out`` is the last flop of its chain
gated by ``scan_en``, so it follows ``scan_en`` combinationally. This is the
only path from an input to an output. ``scan_en`` is constant in both timed
modes, so the path needs no timing exception. Chains 0 to 6 shift on ``clk``
and chain 7 on ``clk_ring``.

While ``test_mode`` is high each reset pin drives its own reset directly,
without its synchronizer. During shift every functional output toggles with
the shifted data, ``axi_awvalid``, ``axi_wvalid``, ``its_evt_ready`` and
``ring_out_frame`` included. The mesh stop, the ITS stage, the redistributor
fabric and the ring neighbours must therefore be in test or in reset
themselves while the block is in test mode.

Scan leaves every register in an arbitrary state, the AXI master's included.
Test mode is left in this order:

1. ``scan_en`` falls, then ``test_mode`` falls.
2. ``rst_n``, ``rst_por_n`` and ``rst_ring_n`` are asserted, or kept
   asserted, with the mesh stop in reset, and the power-up sequence above
   follows from the fall of ``test_mode``. A reset with
   ``rst_n`` alone here would start a drain from the scanned state and could
   send W beats that belong to no address.
