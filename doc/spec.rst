Mysore-VLPI design specification
================================

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor. The die holds four copies, each a flat block in
ASAP7 clocked at 800 MHz. It takes translated events from the ITS translation
stage, looks up the target vPE and the LPI configuration, and presents virtual
interrupts to the redistributor fabric, or records them in the vPE's pending
table and rings its doorbell. Three caches in eleven SRAMs hold vPE entries,
LPI configuration and eight pending pages, and an AXI4 master fetches misses
and writes back dirty pending lines.

What is seen at the ports and in the registers is stated in the interface
specification (Mysore-VLPI interface). This note covers the structure behind
it, the floorplan, the clocks, the power grid and the budgets. The customer's
requirements are the authority, and the limits below are the specification's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - core clock
     - 1.25 ns at SS, 0.63 V, 100 C; setup uncertainty 40 ps, hold 8 ps;
       hold also at FF
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - hit latency
     - at most 7 cycles from acceptance to presentation
   * - throughput
     - one resident event a cycle; one non-resident event every two cycles
       per pending bank; one recount word a cycle
   * - Vt mix
     - SLVT at most 28% of instances
   * - utilization
     - 53% at the start, which fixes the outline at RTL freeze
   * - routing
     - signals on M1 to M7; M8 and M9 carry power only
   * - static IR drop
     - 3% per rail at 1.25 times the peak workload's power, so 2.4% at the
       workload's own power

Throughput is the number of events accepted over the number of cycles while
the ingress queue is full, counted over whole periods of the pattern of
stalls at ``its_evt_ready``. The queue frees its entries in acceptance
order, so they come free in groups and a period can hold stalls of
different lengths (1, 1, 2, 4 at 16 entries). A window that began after one
stall and ended after another would count part of a period and misstate the
rate (run bank-01). The figure is defined the same way at every queue depth.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns
     - everything but the ring side of the ring interface
   * - ``clk_ring``
     - 10 ns
     - ring packets, asynchronous to ``clk``

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer of its own clock. ``rst_n`` and ``rst_por_n`` have one
each on ``clk``, and ``rst_ring_n`` one on ``clk_ring``. The synchronizer
flops are the only registers with an asynchronous reset and the only non-scan
flops, because no ASAP7 scan flop has one. Every other register resets
synchronously, so a reset acts only with its clock running. In ``test_mode``
each synchronizer output is bypassed by its own reset pin, so scan controls
the reset.

The AXI master's mode register resets on the power-on reset alone. It enters
the drain only from the running state and leaves its hold state only when
both synchronized resets are released. So the two core synchronizers may
resolve a common release in either order without starting a drain.

The core reset is the synchronized ``rst_n`` held until the AXI master has
drained. The mesh stop is not reset with the block and AXI write data carries
no ID, so the master first sends every W beat owed to an accepted AW and
drops R and B responses until nothing is outstanding. A bound of 1,024 cycles
ends the drain. The ports stay closed until the core reset is released, so no
port accepts a transfer while the logic behind it is in reset. The units take
the core reset one edge after its register does, so ``its_evt_ready`` and
``its_cmd_ready`` are also closed by a copy of that register, which keeps the
reset tree off the port paths. Both are then low at the second edge after
``rst_n`` falls.

Every clock gate opens while its domain's synchronized reset is asserted, so
each register behind it sees the reset. The test enable of every gate is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``clk_ring`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Each mode has its own constraints file. Capture is launch-on-capture with
``scan_en`` low and ``test_mode`` high, and pulses one clock per pattern,
because the crossings between ``clk`` and ``clk_ring`` are asynchronous.
``test_mode`` reaches only the three reset synchronizer outputs, and the paths
from the reset pins are held to one core period in both modes. So capture at
speed is covered by the ``func`` timing and that bound.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - ``ingress_queue``
     - ``u_ingress``
     - ``INGRESS_DEPTH`` entries (16); keeps each event until it retires and
       parks an event that missed until its fill is written
   * - ``cmd_unit``
     - ``u_cmd``
     - decodes commands, orders them against events, writes responses
   * - ``event_pipe``
     - ``u_event``
     - issue, lookup, compare and dispatch of events
   * - ``vpe_cache``
     - ``u_vpe``
     - both vPE ways, valid and LRU bits
   * - ``cfg_cache``
     - ``u_cfg``
     - configuration banks, tag array, valid bits, arbitration
   * - ``pend_cache``
     - ``u_pend``
     - pending banks, page tags, line state, summary, read-modify-write
   * - ``recount``
     - ``u_recount``
     - summary walk and the 64-way priority select
   * - ``doorbell_check``
     - ``u_dbchk``
     - one check bit per pending word for deferred doorbells
   * - ``axi_master``
     - ``u_axi``
     - reads, fills, write-backs, read-after-write ordering, reset drain
   * - ``out_queue``
     - ``u_out``
     - skid buffers for virtual interrupts and doorbells
   * - ``ring_if``
     - ``u_ring``
     - ring packets on ``clk_ring`` and the crossing to the register file
   * - ``reg_file``
     - ``u_regs``
     - base addresses, counters, status, BIST control
   * - ``mbist``
     - ``u_mbist``
     - March C- over all eleven SRAMs at ``clk`` speed

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x128``, ``sram_256x34``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Every SRAM wrapper holds the BIST multiplexer and a
comparator, so the BIST bus is one common bundle out and one fail bit back
from each macro.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organisation
   * - ``u_vpe_way0``, ``u_vpe_way1``
     - ``fakeram_256x64``
     - vPE cache, 2 ways of 256 sets indexed by vPE ID bits 7:0; tag, resident,
       target, pending-table base and doorbell INTID in one word
   * - ``u_cfg_bank0`` to ``u_cfg_bank3``
     - ``fakeram_256x128``
     - configuration lines of 64 bytes, direct mapped; bank k holds bytes
       16k to 16k+15, so a line read takes all four banks and gives 512 bits
   * - ``u_cfg_tag``
     - ``fakeram7_256x34``
     - configuration tag, line address bits 47:14
   * - ``u_pend_bank0`` to ``u_pend_bank3``
     - ``fakeram_256x64``
     - eight page slots of 128 words of 64 IDs; word w of a page in bank
       w[1:0] at address {slot, w[6:2]}

A pending line is the four words at one bank address, 32 bytes, which is one
AXI beat. Valid bits (512 vPE, 256 configuration, 256 pending lines), dirty
bits, LRU bits, the page tags and the pending summary (1,024 bits, one a word)
are flops. The macros give read data only in the cycle after a read, so every
read is captured in that cycle.

``CFG_BASE`` is aligned to 512 MiB and ``VPE_BASE`` to 512 KiB, the sizes of
the tables they hold. So the configuration address and the vPE address are
concatenations and need no adder.

Event pipeline and latency
--------------------------

An accepted event is written into the ingress queue at the edge that accepts
it (cycle 0). A recount reads the configuration arrays every cycle, so an
event always takes its configuration read after its vPE compare, ahead of the
recount.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - issue
     - oldest ready entry selected; its vPE index drives the vPE ways
   * - 2
     - vPE read
     - both ways read, captured beside the macros
   * - 3
     - vPE compare
     - tag compare and way select, residency; the configuration address is
       driven for a resident event, the page slot looked up for the others
   * - 4
     - configuration read
     - the tag and the one bank that holds the ID
   * - 5
     - tag compare and dispatch
     - resident hit: virtual interrupt into the output skid buffer, and
       ``rd_virq_valid`` rises at the edge that ends the cycle; non-resident:
       pending bank request; miss: fill request and park

The hit latency is counted as in the interface specification (section
Latency), from the edge that accepts the event to the edge at which
``rd_virq_valid`` rises. It is 5 cycles, and 6 when the event loses the one
cycle that the starvation rule of the configuration arrays can take. Both are
within the limit of 7.

A missed event parks in its queue entry until its fill is written and then
issues again. Younger events issue past it (hit under miss). An event never
issues while an older unretired event of the same vPE is parked, and when an
event misses, every younger event of the same vPE already in the pipeline is
cancelled and returns to the queue. Commands wait for every older event.

Arbitration
-----------

- Pending banks: fill writes, then the recount, then events.
- Configuration arrays: an event's read, then fill writes, then the recount,
  then doorbell checks. A requester refused 8 cycles in a row wins the next
  cycle, so nothing starves. An event loses at most one cycle to that rule.
- AXI read queue: the vPE, configuration and pending caches round robin in
  that order, from the vPE cache after reset and moving on only when the queue
  takes a read, so that a recount fetching its page cannot hold back a vPE or
  configuration fill.

Pending read-modify-write
-------------------------

A non-resident event, and a resident clear whose word holds a pending bit,
reads its pending word in one cycle and merges and writes it in the next, so
each bank takes one such event every two cycles. An event to the word written in the previous cycle takes the merged
word from a bypass register instead of the SRAM, so back-to-back events to one
word need one bank cycle each. The summary bit of a word is updated with its
write. This loop is one cycle long: the bit merge of a back-to-back pair must
fit in the period. The address compare belongs to the grant, so the write
stage only selects the bypass word.

A resident clear is presented like a set. The page lookup in cycle 2 also
reads the summary bit of the event's word in every slot. When the line is
cached and its word holds no pending bit, the clear changes nothing in the
page and takes no read-modify-write. For a resident vPE the summary can only
fall, since its page takes no set while it is resident and commands wait for
every read-modify-write, so the bit read a cycle early is safe.

Operations wait in a pool of sixteen places. Each place holds a page slot, a
word, a mask of the bits to set or clear, and a record of the places that
arrived before it. Each bank takes the oldest place among its own words, so
the four banks are served apart and a bank being written holds up no other.
Every bank can start a read-modify-write in the same cycle, each into a write
stage of its own, and each bank returns its own result to the summary and
the doorbell check bits, whose bits for a word belong to that word's bank
alone. Places of one word share a bank, so they leave in the order they
arrived. A recount clear goes ahead of the places of its own bank.

A clear whose word already has a queued clear ORs its bit into that place's
mask and takes no place of its own. It takes a new place when a set of the
same word is queued, because merging past the set would reorder the two. A
clear that merges into the place its bank takes in that cycle also sets its
bit in that bank's write-stage mask. Issue stops while the places in use and
the events in stages 1 to 3 could fill the pool.

Resident events therefore run at one a cycle with the banks in any order,
and non-resident events at one every two cycles on each bank, up to the
port's one a cycle. A bank needs a new place for every clear that finds no
queued clear of its word, and it frees one every two cycles. Resident clears
to words that hold pending bits keep one a cycle while at least half of
those going to one bank find their word queued. Clears from four vPEs to
four words each of one bank (16 words) run at 1.000 a cycle, and clears to
more words of one bank run below it, down to 0.559 a cycle with clears to
random words of one bank (128 words). That stream misses the requirements'
rate of one event a cycle on resident hits, because the sixteen places hold
too few of the bank's words for clears to merge into. One a cycle needs a
queued clear in at least half of the bank's words in use, 64 for four pages
and 128 for eight. A random spread of non-resident events over two banks
misses the rate too (0.964 a cycle), since it asks each bank for its full
rate, and no queue lifts that: a single-port bank without bit writes takes
one word's read-modify-write every two cycles.

When the clear's pending line is not cached, its virtual interrupt is sent
all the same and its queue entry stays, marked as presented. It issues again,
parks until its line has been read, clears the bit and retires. It holds back
no other event, and a fresh event may issue past it. Commands wait for it, so
the bit is clear before any later recount.

The protocol model of this pipeline settled the arbitration details:

- An operation granted a read owns its bank in the next cycle, so fill
  priority applies at grant time. A waiting fill blocks event grants on every
  bank, and a fill waits at most one cycle.
- A waiting recount blocks event grants, bypass grants included, so a stream
  of events to one word cannot hold it off. The recount can be refused a bank
  for at most three cycles running.
- The bypass grant compares slot and word, not only the bank.
- The test for a newly set bit, which sets the check bit, uses the merge
  input (bypass word or SRAM output), not the raw SRAM output.
- Doorbell check reads come last.

Recount
-------

The recount walks one page of 128 words. When it starts it requests every
missing line of the page at once, with several AXI reads outstanding. The
summary gives the next word each cycle by a skip-or-enter search over an OR
tree of the page's 128 summary bits, in 16 groups of 8 words: a clear group is
skipped whole, a set group is entered. This is the search used to localise flags in a hierarchical scan
network (the dependability manager's interrupt management, section 3.3.3). A
line that is not present counts as non-empty for its four words, so the walk
waits for it instead of skipping it. Allocating a slot clears its summary, and
a fill sets the summary bits of its four words from the data.

A word whose configuration line misses is deferred until a configuration
fill lands, and the walk carries on with other words, so configuration lines
are fetched while the walk goes on. Words are therefore visited out of order,
and the running best breaks a tie of priority by the lower INTID.

Each word read gives 64 candidates, pending and enabled. A 64-to-16, 16-to-4
and 4-to-1 minimum of priority over three cycles feeds the running best.
The result is presented as a virtual interrupt of kind recount, its pending
bit is cleared and the command is answered. The result enters the output queue
in a cycle in which stage 5 sends nothing and the queue has a place that no
event from the skid register to stage 5 holds, and it takes a credit while it
waits. With every line present the walk
reads one word a cycle, so a full page takes 128 cycles plus the pipeline.
Pending-line fills write only the pending banks, so the walk keeps reading
configuration while they arrive.

Doorbell checks
---------------

A non-resident set that newly sets a bit sets its word's check bit. Check bits
(1,024 flops) are drained by the same kind of search whenever the
configuration arrays are free: the word and its configuration line are read,
and the vPE's doorbell rings if any pending bit of the word is enabled. A
doorbell clears every check bit of its page, since one doorbell wakes the
vPE for all of them. A clear that empties a word clears its check bit, SCHEDULE and RECOUNT of a vPE
clear the check bits of its page, and SYNC waits until no check bit is set. A
page slot with a check bit set is held, so it is never evicted before its
checks are made. A merge into a word cancels a check of that word in flight,
and the check runs again if its bit is still set. SCHEDULE and RECOUNT cancel
a check of their vPE, and SYNC waits for a check in flight as well as for set
bits. A RECOUNT of a non-resident vPE is answered without a walk and leaves
the check bits alone, once the doorbells already rung have been transferred. This keeps a doorbell storm flowing through the pending banks
while a recount reads configuration and fills stream in, which is the peak
workload.

Ordering rules
--------------

- Events for one vPE take effect in the order accepted. A command takes effect
  after every event accepted before it has retired, and before any event
  accepted after it issues.
- Every clear, resident or not, clears the ID's pending bit, so a cleared
  interrupt is never presented by a later recount.
- A page slot is held from an event's page lookup to its dispatch, while a
  line of it is being filled, while any of its check bits is set or a check
  of it is in flight, and while the recount owns it. A held slot is not
  evicted. Eviction writes back its dirty lines before the slot is refilled.
- An event that finds no free slot or read tracker goes back to the queue
  instead of stalling dispatch, so a younger event holding the only slot
  cannot hang both.
- Writes to one address complete in order. A core reset drops doorbells still
  owed and dirty lines still cached, and completes every write whose AW was
  sent.
- The AXI master holds a read whose address matches a write that is queued or
  still waiting for its B response. AXI does not order a read behind an
  unanswered write, so without this a refetch could return the line from
  before its write-back.
- An event never merges into a line that is still being filled.
- Fills and write-backs never wait on the event pipeline or the east ports,
  so they cannot deadlock against a full ingress queue, a stalled ``rd_`` port
  or a recount waiting for a fill.

Floorplan
---------

The plan's estimate was 48,000 instances with about 10,500 flops and 7,000
um2 of cells, against 10,206 um2 of macros (six 16.72 x 42 um, four 16.72 x 84
um and one 8.93 x 42 um). The queue depth is the block's sizing parameter,
and 16 entries comes nearest the estimate with every throughput target met
(runs synth-02 and bank-01). Measured sizes at that depth:

.. list-table::
   :header-rows: 1

   * - Class
     - plan
     - after synthesis (synth-03)
     - after routing (route-12)
   * - logic
     - 37,500
     - 41,498
     - 45,534
   * - flops
     - 10,500
     - 13,164
     - 13,164
   * - clock gates
     - (in logic)
     - 1,210
     - 1,210
   * - clock buffers
     - (in logic)
     - 0
     - 624
   * - hold cells
     - (in logic)
     - 0
     - 3,309
   * - taps
     - (in logic)
     - 0
     - 4,578
   * - instances
     - 48,000
     - 55,872
     - 68,419

The routed figures count taps and leave out the 85,580 fill and decap cells
(``scripts/cell_classes.py``). Logic grows in layout by port, repair and
scan-enable buffers.

Cells take 8,222.1 um2 after synthesis, so the core at 53% is 34,771 um2
with the SRAMs' LEF outlines. At 3:2, with the core height a multiple of
2.16 um (the least common multiple of the row height and the M4 pitch, so
that the SRAM pins land on M4 tracks), the core is 229.986 um by 151.2 um
and the die 232.146 um by 155.52 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen, with this outline: die 232.146 um by 155.52 um, core
229.986 um by 151.2 um from (1.08, 2.16) um, at 53% utilization of the
synthesis with 16 queue entries and an aspect ratio of 3:2. The freeze was
declared once before, with a die of 234.036 um by 159.84 um taken from a
synthesis at 32 entries, before the sizing parameter was set. It is declared
again for that reason. From here on an RTL change needs a reason from a
report, a review case or a failing test, and its commit names that reason.

::

   north: ring, scan                                                   +------+
   +----------+---+----+-------+---+-------+-------+---+-------+-------+---+----+ keep |
   | vPE way0 |   | cfg| cfg   | A | cfg   | pend0 | B | pend2 | cfg   | C | cfg| out  |
   |          | V | tag| bank0 |   | bank1 |       |   |       | bank2 |   | b3 +------+
   | vPE way1 |   |    |       |   |       | pend1 |   | pend3 |       |   |    |      |
   +----------+---+----+-------+---+-------+-------+---+-------+-------+---+----+      |
   | ingress queue, commands | event pipe, doorbell check | summary, recount | out queues
   |            AXI master: fill and write-back buffers along the south edge           |
   +-----------------------------------------------------------------------------------+
   west: its_                       south: axi_                              east: rd_

- The macros form a band along the north edge, 84.096 um deep. The two
  SRAMs of a column stand 0.096 um apart, because abutted, the upper one's
  lowest M4 pin lies 48 nm from the lower one's obstruction, where M4 needs
  72 nm beside wide metal. Every macro's
  pins face a channel (V, A, B or C) that holds its address, write-data and
  read-capture registers. Macros are placed R0 or MY, never rotated, because
  their pins lie on M4 along one edge.
- Channel A holds the select tree for IDs 0 to 31 (banks 0 and 1), and
  channel C for IDs 32 to 63. Channel B holds the pending read-modify-write.
  Each side reduces 32 candidates to one, and the final compare and running
  best sit below channel B beside the summary flops.
- Channel V holds the vPE and configuration tag compares next to the ingress
  queue.
- The south band holds the ingress queue and command unit (west), the event
  pipeline, summary and recount control (centre), the output queues (east)
  and the AXI buffers along the south edge. The ring interface, register file
  and MBIST sit at the north-west end of the south band.
- The northeast 25 x 25 um keep-out for the quadrant's process and thermal
  monitor has a placement blockage and a routing blockage on M1 to M7.
- Signal routing uses M2 to M7. Pins: west and east on M4 and M6, south and
  north on M5 and M7.

Power grid
----------

Bumps sit on a checkerboard of 50 um pitch from (25 um, 25 um) off the
southwest die corner, VDD where the site indices add to an even number and
VSS where they add to an odd one. A site serves the block when its 16 um pad
lands on an M9 strap of its own rail inside the die, also where part of the
pad lies past the die edge. On the 232.146 um by 155.52 um die that gives
five columns (x = 25, 75, 125, 175 and 225 um) and three rows (y = 25, 75 and
125 um), and the pads at x = 225 um hang 0.854 um past the east edge. The
pad at (225, 125), a VDD site, reaches 2.48 um over the keep-out's south edge
and is the only one over the keep-out, so its bump feeds the monitor. That
leaves seven VDD and seven VSS bumps. The block's M8 and M9 straps run under
the monitor's pad and get no feed point there, and the integration notes
(section Power) say what the top must do at that site. Each bump is modelled
as feed points on its own rail's M9 straps under its pad.

- M9 (vertical) and M8 (horizontal) carry power only, as an interleaved
  fine-pitch mesh of VDD and VSS straps, so every pad covers straps of its
  own rail.
- M7 and M6 straps run at a wider pitch over the logic and denser over the
  macro band. M5 straps cross the macros' M4 supply pins.
- M1 and M2 follow-pin rails run in every row, with via arrays at every
  crossing and cut pitches that keep the deck clean.

The SRAMs count at 1.5 mW for each 256x64, 2.5 mW for each 256x128 and 1.0
mW for the 256x34, 20 mW in all. Their Liberty internal power is not counted
on top. A first estimate of the total at the typical corner is 50 to 70 mW,
so up to 100 mA per rail at 0.7 V, and about 14 mA per bump (18 mA at
1.25 times). The drop budget at the workload's own power is 2.4% of 0.7 V,
which is 16.8 mV. The peak workload is the testbench's ``workload`` run at the
queue depth that is built, 16 entries, and its power comes from the routed
netlist, so the x2 SLVT clock gates are in it.

Clocking
--------

One tree for ``clk`` is rooted at the centre of the south band. The clock
port's buffer at the west edge drives one trunk to the tree's first branch
point there, at (103.2, 44.3) um in run route-08. The SRAM clock pins are
moved onto the register tree after the tree is built, so the macros are not
clocked ahead of their capture flops. Each SRAM gets a buffer of its own,
halfway between the nearest leaf buffer and its pin. Clock gates are
instantiated per enable group (queue entries, summary page slots, pipeline
registers, check bits, register file), 1,343 in all at 32 queue entries and
1,210 in the routed netlist at 16. The RTL names the smallest LVT gate, and the
layout uses ``ICGx2_ASAP7_75t_SL`` of the same function, because the small
gate alone took 42 ps on the latest branch. The
trunks are routed on M5 and M6 with double spacing. A double-width rule is
not used, because M5 and M6 have no vias as wide as such a wire. Targets: insertion delay at most 300 ps at the slow
corner, port registers within 62.5 ps (5% of the period) of the mean
arrival, clock slew at most 60 ps at the typical corner. ``clk_ring`` has a
small tree of its own in the north-west.

The gates are swapped after placement and before the tree is built, so the
tree is balanced with the x2 gates and hold at FF is signed off with them in
place. The landing checks prove the netlist at global placement, which still
has the RTL's gate, and sign-off's equivalence check proves the routed netlist
with the swap (run signoff-04). Each swapped gate is an SLVT instance. The
targets check counts the SLVT share on the routed netlist without fill, decap
and tap cells and SRAMs (3.5% on route-09, against 28%).

Test
----

- Full scan with mux-D flops in eight chains, stitched after global
  placement: chains 0 to 6 on ``clk`` (about 1,960 flops each) and chain 7
  on ``clk_ring`` (119 flops). ASAP7 scan flops have only QN, so chains
  invert. Both ends of every chain pass an AND gate with ``scan_en``, so the
  scan ports are constant in functional mode and need no timing exception
  there. The gate at the output end makes ``scan_en`` to ``scan_out`` a
  combinational path, the only one of the block. ``scan_en`` is constant in
  both timed modes, so the path is never timed, and the hand-off timing
  models carry no arc for it.
- Every flop is on a chain but the six flops of the three reset
  synchronizers, which keep their asynchronous reset and have no scan twin.
  In release 3.1 the unused spare flops are a second exception (section
  Release 3.1).
- Within a chain, the flops behind one clock gate are consecutive and are
  ordered by location. Each chain passes its gated groups first and its
  ungated flops after them, so that a shift path crosses from one gate to
  another only once per group. In shift mode every gate is open, and a
  shift path between two gates sees their skew. Stitched by location alone,
  such crossings took about 70% of the block's hold buffers (run
  scan-01).
- No chain mixes clocks. The skew between two gates of ``clk`` is some tens
  of ps at most, so hold repair covers the remaining crossings and no
  lockup latch is used.
- During shift every functional output toggles with the scan data, and the
  AXI master's state is arbitrary afterwards. The interface specification
  gives the order in which test mode is left, with the power-on reset.
- Memory BIST is a March C- over all eleven SRAMs at ``clk`` speed, started
  and read back over the ring. Its start is a sequence that first closes the
  ``its_`` ports, retires every event, command and recount, makes every
  doorbell check and writes back every dirty pending line, because the march
  overwrites all cache contents.

Release 1.1
-----------

Release 1.1 adds the read-only ring register ``BIST_FAIL`` at 0x0C, which
keeps the first failing compare of a memory BIST march (interface
specification, section Memory BIST). We make the change as an ECO on the
routed layout of release 1.0. The frozen RTL in ``rtl/`` and the testbench in
``tb/`` stay as they are, and release 1.0 still rebuilds from them. The RTL
change is a patch in ``eco/``, which make applies to a copy under
``build/eco``.

A read in the SRAM test bundle in cycle t is compared in its wrapper in cycle
t+1, and the compare result reaches the BIST controller in cycle t+2. The
controller carries the read's address, element and expected value along that
pipeline and captures them at the edge at which the failing-macro map takes
the failure, so the record names the read that failed and not the operation
being issued at the time.

- The patch adds 41 flops, all in the BIST controller and all named
  ``record_*``. Of these, 23 form the pipeline (address 2 x 8, element 2 x 3,
  expected value 1), load every cycle and have no reset. The other 18 hold
  the record (valid, several, macro, background, element, address) and
  reset synchronously with the core reset.
- The register file gets no new flop. Only the input logic of its read data
  and error response registers changes. The ring interface accepts reads up
  to 0x0C, which changes a compare in its status decode on ``clk_ring`` and
  adds no flop.
- The new flops are clocked from existing ungated leaves of the ``clk``
  tree, at most two on each leaf, and no clock gate or tree buffer is added.
  Synthesis of the patched copy therefore keeps the ``record_*`` registers out
  of clock gating.
- They are scan flops with no asynchronous reset, like every ASAP7 scan flop,
  and join the end of one ``clk`` chain, which becomes 41 flops longer.

ECO stage
~~~~~~~~~

The ECO takes the routed database of release 1.0, which make rebuilds from the
frozen RTL and scripts, and changes only what the patch needs:

1. The patched copy is synthesized with the frozen script, and the registers
   whose input logic the patch changes are named in the make settings of the
   ECO: the register file's read data and error, and on the ring side every
   register behind the readable-address compare (status byte, read start and
   delivery). The new registers are found by name.
2. The input logic of those registers, and the enable of any clock gate in
   front of them, is taken from the new netlist back to register outputs, SRAM
   outputs and ports. Where a cell of that logic equals one that the layout
   already holds (same cell type fed from the same sources), the layout's cell
   is used, so only the difference is copied.
3. The changed registers take their new input logic, and the old logic that
   nothing reads any more is removed.
4. Fill leaves, the new cells start at the mean of the pins they connect to and
   are legalized with every cell of release 1.0 locked in place.
5. The new flops become scan flops on ungated ``clk`` leaves and ``scan_en``
   leaves that have room, and are stitched at the end of the ``clk`` chain that
   ends nearest to them, after its ungated flops.
6. Hold is repaired with every cell of release 1.0 kept untouched, so hold
   cells go only on the new paths.
7. Every net whose pins changed is routed again, globally and then in detail
   around the frozen wiring. Fill goes back, and the stock finish streams the
   GDS.

The ECO's sign-off configuration compares the result with release 1.0's
routed layout. Outline, pins, pin order and placement must be unchanged, and
the clock tree too but for the new sinks. The removed cells and the new flops
are listed there as exceptions, written by make from the ECO's own report.
Equivalence and the RTL check prove the layout against the patched RTL and its
new netlist.

Release 1.2
-----------

Release 1.2 lowers leakage by swapping cells of release 1.1's routed layout to
a higher threshold voltage (Vt) where their paths have room. An LVT, RVT and
SLVT cell of one function and size share footprint, pins and layout above the
implant, so a swap moves no cell and changes no wire or via. The RTL, the
patches, the testbench and the function are those of release 1.1, and
equivalence proves the swapped netlist against release 1.1's resynthesized
netlist.

Where the leakage is
~~~~~~~~~~~~~~~~~~~~

Release 1.1's sign-off (run signoff-06) reads 1.585 mW of leakage at TT
within 33.8 mW of workload power. Of it, 1.418 mW is the Liberty leakage of
the 11 SRAMs, which the power views keep, and which no swap touches. The
standard cells leak 0.167 mW. The table gives leakage by class on release
1.1's routed netlist with the workload's state probabilities, as built and
with every cell that may be swapped at RVT, from ``make vt-leakage`` (section
Leakage script below).

.. list-table:: Leakage of release 1.1 by class (uW)
   :header-rows: 1

   * - Class
     - Cells
     - TT
     - SS
     - FF
     - TT, all RVT
     - SS, all RVT
   * - SRAMs (typical view only)
     - 11
     - 1,417.9
     - 1,417.9
     - 1,417.9
     - 1,417.9
     - 1,417.9
   * - clock gates and tree buffers (SLVT, kept)
     - 1,834
     - 75.0
     - 485.3
     - 46.6
     - 75.0
     - 485.3
   * - port cones (51 SLVT, the rest LVT, kept)
     - 5,312
     - 9.8
     - 89.9
     - 5.5
     - 9.8
     - 89.9
   * - logic (268 SLVT, the rest LVT)
     - 43,574
     - 47.8
     - 461.9
     - 26.1
     - 4.7
     - 65.5
   * - flops outside the port cones (LVT, kept)
     - 11,108
     - 31.0
     - 278.7
     - 17.5
     - 31.0
     - 278.7
   * - hold cells (LVT)
     - 2,292
     - 3.1
     - 29.1
     - 1.7
     - 0.3
     - 4.2
   * - total
     - 
     - 1,584.7
     - 2,762.8
     - 1,515.3
     - 1,538.7
     - 2,341.5

So even with every cell that may be swapped at RVT, leakage at TT falls by
46 uW, from 1.585 to 1.539 mW, which is 97% of release 1.1's against the goal
of half. Half of release 1.1's figure (0.792 mW) lies below the SRAMs' own
1.418 mW, so no swap of standard cells can reach it, and the clock tree, the
flops and the port cones, which the rules below keep, hold another 0.116 mW.
At SS the cells that may be swapped leak 491 uW and could fall to 70 uW. The
SRAMs have only a typical view (25 C), with the same 128.9 uW for every size,
so their figure is an estimate and reads the same at every corner. Even at
half that figure, half of release 1.1's total would stay out of reach.

The goal of half stays in the sign-off configuration as this release's
requirement, and its item stays open with the best figure. The swap itself
is held to a target of its own: the leakage of the cells that may be swapped
falls to at most half of release 1.1's at TT, SS and FF.

Swap rules
~~~~~~~~~~

- Guard band: after the swap every setup endpoint keeps at least 5% of the
  period at SS, 62.5 ps, in both modes. The flow's timer and sign-off have
  read worst setup up to 35 ps apart on this block (230.9 ps in the flow
  against 264.0 ps at sign-off for release 1.1), and the swap must not be
  what breaks sign-off: a path that a swap leaves under the guard band is
  one whose slack depends on which timer reads it.
- Timing: the swap runs on extracted parasitics of the routed wires, read
  before the constraints so that the port budgets refer to the same mean
  clock arrival as in sign-off, with 5% OCV on cells and nets as in sign-off,
  and both corners loaded. Setup is read
  at SS and hold at the worse of SS and FF. ``scan_en`` and ``test_mode`` are
  left free, so that scan links are timed too, at the functional period.
- Order: first the SLVT cells that may be swapped go to LVT where their paths
  have room, then the LVT cells go to RVT. Within each step, cells are taken
  from the most setup slack to the least, since a cell with much slack
  rarely blocks another.
- Each swap is timed incrementally and undone at once if any path through
  the cell, or through the cells that drive it, falls under the guard band,
  or under a hold floor of 10 ps where it was not lower already, or if a pin
  that the cell drives gets a slew above 300 ps where it was lower. The kit's
  limit is 320 ps, and the 20 ps leave room for sign-off's own slews.
- After both steps, the whole design is timed again. A setup end under the
  guard band, a hold end under the floor and under its own start slack, or a
  new slew miss undoes the swaps on that path and on the loads of its nets,
  and the check repeats. It stops with an error after 20 rounds, or when a
  miss has no swap left to undo. Capacitance or fanout misses stop the
  stage.
- Each mode's own constraints are then timed on release 1.1 and on the swap
  (``make vt-check``): setup at SS must keep the guard band, and hold and the
  slew, load and fanout misses must be no worse than release 1.1's.
- Each step writes its database; the last one also writes the DEF, the
  netlists and, through the stock finish, a new GDS from the same routing.

Cells that are never swapped:

- Clock tree buffers and clock gates: they set every register's clock
  arrival, and a slower tree adds insertion delay and moves skew, which the
  port budgets and hold were closed against. Any other cell with a pin on a
  clock net (the clock port's buffer) stays for the same reason.
- The port cones: the port buffers, every cell from a functional input to its
  first registers and from the last registers to an output, and those
  registers. Their delays make up the port arcs of the hand-off timing models
  that the top has been closed against, so the models' port timing stays as
  in release 1.1. The trace leaves out the clocks and the test ports, which
  functional mode holds. These are 5,542 cells.
- Flops: a flop's clock pin is a load of the tree, and an RVT flop's is 3%
  lighter (0.477 against 0.492 fF at TT for SDFHx1), so a leaf of swapped
  flops runs a little earlier. The port budgets refer to the clock pin whose
  arrival lies nearest the mean, and a shift of a fraction of a ps can hand
  that role to another pin. Timing run vt-02's database afresh, with the
  flops swapped and the constraints read before the wires, another pin
  became the reference, 25 ps earlier at FF (127.3 against 152.7 ps), and an
  input port's hold read 2.9 ps with no cell on its path changed. Kept as
  they are, the flops leave every clock
  arrival and the port budgets exactly as in release 1.1, at the cost of 28
  uW at TT (278 uW at SS) that the swap could otherwise recover.
- SRAMs: one flavor only.
- Taps, fill and decap cells: their Liberty views leak nothing, so a swap
  gains nothing and would only change the implant layers.

Cells that are swapped where their paths allow, 45,866 in all:

- Logic outside the port cones, including the ``scan_en`` tree and the scan
  port gates.
- Hold cells: a slower hold cell only adds hold slack; it is swapped when the
  setup side of its path has room.

Leakage script
~~~~~~~~~~~~~~

Sign-off reads power at TT only. ``make vt-leakage`` runs a short script in
the layout tool's timer at each of TT, SS and FF, on the routed database of
release 1.1 and of release 1.2, each with its extracted wires and the
workload's state probabilities from its own sign-off run. It writes leakage by
cell class and Vt, and the bound with every cell that may be swapped at RVT
(swapped in that session only). The check then holds the cells that may be
swapped to at most half of release 1.1's leakage at every corner, and is
first seen to fail on release 1.1 against itself.

Release 2.0
-----------

Release 2.0 is a faster speed grade of the block: the function of release
1.1, ``BIST_FAIL`` included, signed off at 1.0 ns at SS 0.63 V 100 C. It
takes release 1.0's place in the quadrant, so the outline, pin sides and
pin positions are those of release 1.0 and its abstract must equal release
1.0's. It is a new implementation from synthesis on, not an ECO: synthesis,
floorplan, scan, clock tree, routing and repair run again at the new period,
in release 1.0's outline, pins, SRAM placement and grid. The stages are
those of release 1.0 (``flow/flow.mk``), and the grade's own settings stand
in ``flow/1g/``. Its constraints are ``constraints/release-2.0/``, which
share ``constraints/common.sdc`` with release 1.0 and set the core period in
each mode file.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``clk_ring``
     - 10 ns
     - 10 ns

Uncertainty stays 40 ps for setup and 8 ps for hold, with 5% OCV, 10% on the
typical-only SRAM views, and hold also at FF. Crossings between the clocks
and the asynchronous reset inputs are bounded at one core period, 1.0 ns.
Throughput and latency are counted in cycles and keep their limits, so the
grade delivers a quarter more events per second.

Port budgets
~~~~~~~~~~~~

The outside delays stay those of release 1.0, because they hold wire across
the quadrant, which a faster clock does not shorten. The block keeps what is
left of the period after them and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Edge
     - Outside
     - Inside at 1.25 ns
     - Inside at 1.0 ns
   * - west (``its_``)
     - 450 ps
     - 760 ps
     - 510 ps
   * - east (``rd_``)
     - 680 ps
     - 530 ps
     - 280 ps
   * - south (``axi_``)
     - 560 ps
     - 650 ps
     - 400 ps
   * - ring, scan and test
     - 4.5 ns
     - 
     - 

SRAM power and the grid
~~~~~~~~~~~~~~~~~~~~~~~

SRAM power when active scales with the access rate: 1.875 mW for each of the
six 256x64 macros, 3.125 mW for each of the four 256x128 and 1.25 mW for the
256x34 tag array, 25.0 mW in all against 20.0 mW at 800 MHz. Sign-off adds
these figures to the workload's power, which we expect near 42 mW at TT
against 33.8 mW for release 1.1. The IR limit stays 3% at 1.25 times the peak,
so 2.4% at the workload's own power. Static drop is linear in the load, and
release 1.1 reads 0.61% from the seven VDD and seven VSS bumps, so the grid of
release 1.0 is kept and the IR run at the new power shows the margin.

Clock targets
~~~~~~~~~~~~~

- Port registers within 50 ps (5% of the period) of the mean arrival, since
  the port budgets count from it.
- Clock slew at most 60 ps at TT, as before. Slew at a register pin does not
  scale with the period, and 60 ps keeps the flops' clock-to-output and setup
  in the range the timing views are characterized for.
- Insertion delay at most 300 ps at SS. OCV derates the part of the launch and
  capture clock paths that they do not share by 5% each way, so the pessimism
  on a path is at most about 10% of the insertion delay. At 300 ps that is
  30 ps, 3% of the period, which we accept beside the 40 ps of uncertainty.
  Release 1.1 reads 264 ps.

The tree, its SLVT buffers and the clock gates are built as in release 1.0
(section Clocking).

Clock gating
~~~~~~~~~~~~

Every register whose bits load together under one enable sits behind a
clock gate where synthesis can put one, and the ``BIST_FAIL`` record always
does. In release 1.1 the ECO hung the record's 18 flops on ungated leaves,
because it could add no gate to the frozen tree. The grade is synthesized
anew with a gate for each enable group from one bit up, and the record has a
gate of its own in the RTL (section RTL changes). The tree builder gives
every gated branch a tree, so its clock pins take the tree's slew like the
rest, and the clock slew target covers every register pin.

Synthesis keeps the multiplexer of an enable that is late or that has no
timed path, since a gate's enable must arrive ahead of the gate's own clock,
which comes earlier than the leaves. Flags that are set and cleared bit by
bit (the valid, dirty, fill and LRU bits of the caches, the recount's word
lists) also keep theirs: each bit has an enable of its own, and a gate for
each would cost more area and clock power than it saves. ``make
1g-clock-gating`` counts what is behind a gate on the routed netlist and
fails if any record flop is not.

Utilization and Vt
~~~~~~~~~~~~~~~~~~

Faster paths take larger and lower-Vt cells, so we expected the routed
utilization to rise from release 1.1's 58.5%. The Vt flavors of a cell share
its footprint, though, and synthesis at the new period needed no more area:
the grade reads 58.2% routed (run 1g-05). The outline stays, since the die
area is the locked goal.

SLVT may take at most 28% of the instances, and ``make 1g-check-targets``
holds the share. Synthesis and the flow's repairs take RVT beside LVT and
SLVT (``flow/1g/synth.mk``, ``flow/1g/settings.mk``), and synthesis prices
leakage, so RVT goes on every path with room, flops included. The clock tree
buffers and the clock gates stay SLVT, as in release 1.0. Run 1g-05 holds
59,229 RVT, 2,959 LVT and 2,801 SLVT instances (4.3% SLVT). ``make
1g-leakage`` gives the leakage by class at TT, SS and FF with the workload
activity of the grade's sign-off run, as for release 1.2.

Tightest families
~~~~~~~~~~~~~~~~~

Release 1.0 signed off at +287 ps at 1.25 ns. The table ranks the families
with least room by their routed slack at SS in run route-12 (the flow's
timer), with that slack less 250 ps as the first estimate at 1.0 ns, and
gives what the grade's routed layout reads with the same timer (run 1g-05).
The SRAM paths are estimates, since their views are typical only (218 ps
access, 50 ps setup) and carry the 10% derate.

.. list-table::
   :header-rows: 1

   * - Family
     - route-12 at 1.25 ns
     - Estimate at 1.0 ns
     - 1g-05 at 1.0 ns
   * - 32-bit event counter in the register block
     - +279 ps
     - +29 ps
     - +184 ps
   * - west inputs against 450 ps outside
     - +285 ps
     - +35 ps
     - +58 ps
   * - east inputs against 680 ps outside
     - +284 ps
     - +34 ps
     - +47 ps
   * - grant and same-word compare into the pending banks' address
     - +292 ps
     - +42 ps
     - +109 ps
   * - priority select, first stage (64 to 16)
     - +305 ps
     - +55 ps
     - +74 ps
   * - pending write stage
     - +353 ps
     - +103 ps
     - +57 ps
   * - east outputs, south ports
     - 
     - 
     - +70 ps, +58 ps
   * - same-word bypass, running best
     - +640 ps, +963 ps
     - 
     - +189 ps, +636 ps

Synthesis and repair at the new period traded room between the families:
synthesis puts RVT on every path with room, so the pending write stage, which
had the most, is now among the least, beside the east and west inputs. A family that stays short at 1.0 ns is fixed
at its cause: synthesis and flow settings first, then an RTL change where a
report calls for it (a carry split for the counter, for example). None did.

The SRAM views being typical only, ``make 1g-sram-margin`` times the routed
layout again with the SRAMs' late delay and setup at 1.5 times the view in
place of 1.1 (run 1g-05). The pending read-modify-write from a bank's read
data to its write data then misses by 33.4 ps. It holds up to about 1.37
times the typical access and setup, so a slow SRAM corner beyond that would
fail it. Every other SRAM path keeps at least 76 ps (the grant compare
+84.3 ps, the vPE address in cycle 1 +76.6 ps).

RTL changes
~~~~~~~~~~~

The RTL of release 1.0 and the release 1.1 patch stay as they are, so that
releases 1.0 to 1.2 still build. The grade's one change is a patch of its
own, ``release-2.0/record_gate.patch``, which make applies after the release
1.1 patch to the copy in ``build/1g``.

- The failure record of ``BIST_FAIL`` (valid, several, macro, background,
  element and address, 18 flops) is clocked through a ``clock_gate`` of its
  own, which opens on the record's clear (reset, or a start from idle) and on
  its load, and whose test enable is ``scan_en``. The BIST controller takes
  ``scan_en`` as a new input for it. The record's load and clear are
  unchanged, so the register reads as before.
- Reason: synthesis of the release 1.1 copy left the 4-bit macro field on a
  free clock (the gating count of run 1g-02), since its enable is late, and
  the grade must gate the whole record.

No timing family needed an RTL change: each one met 1.0 ns at routing after
synthesis and the flow's repair targeted the new period (runs 1g-02 and
1g-03), the event counter included, so its carry is not split. The hit path
gains no cycle.

Hit latency
~~~~~~~~~~~

The hit path gains no cycle. The latency is counted as in section Event
pipeline and latency, and the bench's probes read 5, because they wait for the
doorbell checks to drain.

The worst case is a resident hit whose claim on the configuration arrays,
made in cycle 3 at the vPE compare, falls in the cycle that the starvation
rule gives to a doorbell check (section Arbitration). The event waits one cycle
in the stage-3 skid register and claims again in cycle 4. An override is never
granted in two cycles running, so that claim always wins. The arrays are read
in cycle 5, the event dispatches in cycle 6, and ``rd_virq_valid`` rises at
the edge that ends it. The latency is then 6, one more than the probes show,
and within the limit of 7. Two added cycles would make it 8.

``make hit-latency`` shows the case on the RTL, since the locked bench cannot
change. It holds doorbell checks pending behind a recount walk, which reads
the configuration arrays every cycle, and sends resident probes after the
check has been refused 0 to 8 cycles in a row, so that one probe of each round
meets the check's winning cycle. It watches the arrays' arbitration inside the
block, and fails if no probe slipped, if a slipped probe is not exactly one
cycle later than the others, or if any probe exceeds 7. It must first fail on
a copy of the event pipeline with two more register stages on the virtual
interrupt. On the RTL of release 1.1, which release 2.0 keeps, 55 probes read
5 and the 6 that slipped read 6.

Hold
~~~~

Hold is repaired at SS and FF in both modes to 2 ps beyond the 8 ps hold
uncertainty, as in release 1.0. Sign-off read hold at FF at most 1.0 ps below
the flow's final figure in releases 1.0 and 1.1, and the margin is twice that
gap. It is taken only at the ends that miss it. On the grade's layout the
flow reads +6.6 ps at FF (run 1g-05) and sign-off +7.0 ps (its working run on
the same layout), so the gap stays inside the margin, and the least hold is on
inputs from the south port.

Release 3.0
-----------

Release 3.0 is release 2.0 (the function of release 1.1 with the gated
failure record, signed off at 1.0 ns at SS 0.63 V 100 C) in a smaller
outline. The quadrant's slot for the block is at most 214.2 um wide and
144.8 um high, with the long sides north and south, and the die area must
not exceed 31,000 um2, 14% below the 36,103 um2 of releases 1.0 to 2.0. It
is a new implementation from the floorplan on, with its own outline, pins,
bump sites, grid and abstract, so it is not a drop-in part for release 1.0 or
2.0.

The RTL is release 2.0's copy (release 1.0, the release 1.1 patches and
``release-2.0/record_gate.patch``), copied to ``build/compact`` and
synthesized again with release 2.0's settings. The netlist is release 2.0's,
byte for byte (56,960 cells, 18,301 um2 with the SRAMs). The constraints,
uncertainty, OCV and port budgets are those of release 2.0
(``constraints/release-2.0/``), and so are the limits but the die area. The
settings of the layout stand in ``flow/compact/``, read by the shared stages
when make runs with ``GRADE=compact``, and the folders in ``build/compact``.

Outline
~~~~~~~

We keep release 1.0's margins (1.08 um east and west, 2.16 um north and
south) and the row height of 2.16 um, and take the largest core that fits
the slot:

.. list-table::
   :header-rows: 1

   * - 
     - Releases 1.0 to 2.0
     - Release 3.0
   * - die
     - 232.146 x 155.52 um
     - 214.164 x 144.72 um
   * - die area
     - 36,103 um2
     - 30,994 um2
   * - aspect (width to height)
     - 1.49
     - 1.48
   * - core
     - 229.986 x 151.2 um
     - 212.004 x 140.4 um
   * - sites and rows
     - 4,259 x 70
     - 3,926 x 65
   * - core area
     - 34,774 um2
     - 29,765 um2

The core height is a whole number of rows and the width a whole number of
0.054 um sites. The next row or 20 more sites would cross the slot or the
area goal.

Utilization counts the cells and the SRAM outlines over the core, as the
requirements' 53% does. The SRAMs take 10,206 um2 in both outlines, so the
cells' share rises:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Release 2.0 (core 34,774 um2)
     - Release 3.0 (core 29,765 um2)
   * - synthesis
     - 8,095 um2
     - 52.6%
     - 61.5%
   * - placement (scan, taps, buffers)
     - 9,634 um2
     - 57.1%
     - 66.6%
   * - routing (tree, hold cells)
     - 10,025 um2
     - 58.2%
     - 68.0%

The cell areas are release 2.0's (run 1g-05). Over the area that the SRAMs, the
keep-out and the SRAM halos leave (about 18,200 um2), the routed cells come
to about 55%, against about 43% in release 2.0.

The requirements fix the outline at RTL freeze from a starting utilization of
53%, which release 1.0's outline met (52.6% for release 2.0's netlist). Release
3.0's outline is set by the quadrant's slot and the area goal instead, and
starts at 61.5%. This is the point of the release, and the floorplan check
holds the placed figure to the 66.6% derived here, within 2 points.

Macro band
~~~~~~~~~~

The band keeps release 1.0's order and orientations, designed from the data
flow (section Floorplan): the two vPE ways facing the tag array across
channel V, configuration banks 0 and 1 facing across channel A, the four
pending banks facing across channel B, and configuration banks 2 and 3 facing
across channel C. The depth stays 84.096 um (two stacked SRAMs and the gap
between them). The eleven SRAMs are 125.97 um wide in all, and the band ends
at the keep-out less a 1.08 um halo, so the channels share 61.034 um, against
79.016 um before.

Each channel's width is the larger of what its cells need and what the nets
through its mouth need, and the rest is shared by the SRAM pins that face the
channel, which need room to escape. The figures are release 2.0's routed
layout (``scripts/band_report.py`` on run 1g-05).

- Cells: the channel's cell area over the band depth at the placement
  density of 0.65, plus the rows' halo of 1.08 um beside each SRAM.
- Tracks: every net with a pin in the channel and one south of the band
  crosses the band's foot. M1 to M4 are blocked over the SRAMs, so M3 serves
  only inside the channel, while M5 and M7 also run over the SRAMs. We count
  the channel's M3, M5 and M7 (60.9 tracks per um after the share of the
  logic's grid, which covers the channels) and M5 and M7 over half of each
  neighbouring column (30.6 tracks per um after the share of the SRAMs' denser
  grid, over 16.72 um, or 12.83 um beside the narrow tag array), and use half
  of that capacity.

.. list-table::
   :header-rows: 1

   * - Channel
     - Cells (1g-05)
     - Nets through the mouth
     - SRAM pins facing
     - Width for cells
     - Width for tracks
     - Release 2.0
     - Release 3.0
   * - V (vPE ways, tag)
     - 145 um2
     - 199
     - 357
     - 4.81 um
     - 0.09 um
     - 15.768 um
     - 6.588 um
   * - A (configuration banks 0 and 1)
     - 904 um2
     - 433
     - 534
     - 18.70 um
     - 5.81 um
     - 21.708 um
     - 21.384 um
   * - B (pending banks)
     - 718 um2
     - 848
     - 556
     - 15.29 um
     - 19.44 um
     - 19.710 um
     - 22.248 um
   * - C (configuration banks 2 and 3)
     - 324 um2
     - 341
     - 534
     - 8.08 um
     - 2.79 um
     - 21.830 um
     - 10.814 um

The floors add to 51.02 um, and the remaining 10.01 um goes to the channels
in proportion to the SRAM pins facing them. Widths are whole sites, and
channel C takes what rounding leaves. Channel B, which holds the pending
read-modify-write, is the one whose tracks bind, and it gets 2.5 um more than
in release 2.0. Channel C held only 324 um2 of cells in release 2.0, since the
placer drew the second half of the select tree south of the band, so it gives
up the most. Should the first select stage of banks 2 and 3 need to sit
beside them after all, channel C would need about 18.7 um, which the band
cannot give without taking B below its track floor. It then stays south of
the band, and its 256 read bits cross C's mouth (about 530 nets, 9 um of
tracks by the rule above, within C's width). The figures are release 2.0's,
and the first placement of release 3.0 confirms them with the same report. The widths are set in ``MACRO_CHANNEL_WIDTHS``
(``flow/compact/settings.mk``).

The logic south of the band has 212.0 x 56.3 um of rows (11,937 um2) against
230.0 x 67.1 um (15,433 um2), and the strip east of configuration bank 3 under
the keep-out keeps its 25 um width.

Keep-out
~~~~~~~~

The northeast 25 x 25 um corner takes no cells and, in release 3.0, no shape
of the block on any layer, M8 and M9 included. No bump site lies over it (the
pad at (175, 125) ends at x = 183 um, 6 um west of its edge at 189.164 um), so
the monitor is fed from a bump outside the block, through the keep-out's north
or east side. The floorplan puts a placement blockage and routing obstructions
on M1 to M9 over it (``KEEPOUT_LAYERS``), the grid's straps stop at its edge
on every layer, and the abstract leaves it open on every layer.

Pins
~~~~

Every signal pin keeps its edge, its layer and its shape, and the pins along
each edge keep release 1.0's order, as its abstract gives it. Each edge's span
of release 1.0 is mapped linearly onto the same span of the new edge, and each
pin is put on the next free track of its layer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (release 1.0)
     - Span (release 3.0)
   * - west (``its_``, ``clk``, resets), M4
     - 121
     - 4.16 to 67.264 um
     - 4.16 to 56.464 um
   * - east (``rd_``), M4
     - 84
     - 4.16 to 126.52 um
     - 4.16 to 115.72 um
   * - south (``axi_``), M5
     - 698
     - 3.08 to 229.146 um
     - 3.08 to 211.164 um
   * - north (ring, scan, test), M5
     - 38
     - 5.08 to 65.08 um
     - unchanged

The west span ends 2 um under the band, beside the logic, and the east span
4 um under the keep-out. The 698 south pins of release 1.0 stood between 34.7
and 183.9 um, on 150 um, and stand on 138 um here, about 0.2 um apart on average
against an M5 pitch of 0.048 um. The floorplan check compares the
order on every edge with release 1.0's abstract.

Bumps and grid
~~~~~~~~~~~~~~

The bump sites stand every 50 um from 25 um in from the die's southwest
corner, so the die holds columns at 25, 75, 125 and 175 um and rows at 25, 75
and 125 um: twelve sites, VDD where the indices add to an even number and VSS
where odd, six for each rail. None reaches over the keep-out or past the die
edge, so all twelve feed the block. ``scripts/power_sources.py`` writes
sign-off's sources from the placed layout (``signoff/mysore_vlpi_compact.power.toml``),
three points on each strap under a pad, and refuses a keep-out with a pad over
it.

The IR limit is 3% at 1.25 times the peak, 2.4% at the workload's own power,
which sign-off measures. At release 2.0's 41.0 mW each rail carries 58.6 mA,
9.8 mA for each of six sites against 8.4 mA for each of seven in release 2.0.
Static drop is linear in the current, so release 2.0's 0.79% (VDD) and 0.82%
(VSS) would become about 0.93% and 0.96% with the same paths. The paths are
not the same, though. Release 2.0's east column, (225, 25) on VDD and
(225, 75) on VSS, is gone, so the southeast corner of the logic draws VDD from
(125, 25) or (175, 75), about 85 um away along the straps against about 30 um
before. We expect the worst point to move there and the drop to stay well
under 2.4%, and the IR run on the placed grid gives the figure before
routing.

- M8 and M9: 2 um straps every 6.25 um, an eighth of the bump pitch, at the
  same offsets from the die origin as before, so every pad has three straps of
  each rail under it. They stop at the keep-out's edge.
- M5, M6 and M7 over the logic: 5.4, 10.8 and 10.8 um, as before. Both rails'
  straps take about 7% of M5's tracks and 12% of M7's, a share that the
  channel widths above already leave out. Doubling the M7 pitch would give
  channel B about 6% more M7 tracks, 0.4 um of its track floor, and raise the
  drop, so the pitch stays.
- Over the SRAMs: M5 at 2.7 um and M6 and M7 at 5.4 um, as before, since the
  band draws the same SRAM power.

We run the flow's static analysis on the placed grid before routing and
compare the drop at each site with release 2.0's (``make compact-site-drop``).

Clock
~~~~~

The tree is built as in release 2.0: SLVT buffers, a 55 ps sink slew, and the
SRAM clock pins on the register tree. Release 2.0 read 273.8 ps of insertion
at SS on a die 232 um wide. Release 3.0's farthest sinks are about 8% closer
to the ``clk`` pin, so we expect about 260 ps and hold the 300 ps target of
release 2.0, which bounds the OCV pessimism to about 30 ps. The clock slew
stays at most 60 ps at TT and at the worst corner, and the port registers
within 50 ps of the mean arrival.

Timing families at risk
~~~~~~~~~~~~~~~~~~~~~~~

The smaller outline shortens the south band's wires by about 8% across and
16% in depth, but narrows channels V and C and moves every pin. The families
are release 2.0's, with their routed slack at SS in run 1g-05 and what we
expect here. Placement decides: routing starts only with no overflow and the
placed timing at SS within about 50 ps of closing.

.. list-table::
   :header-rows: 1

   * - Family
     - Budget inside the block
     - 1g-05 routed
     - Release 3.0 expectation
   * - east inputs (680 ps outside)
     - 280 ps
     - +47 ps
     - about the same: the pins move 3 to 6 um south
   * - west inputs (450 ps outside)
     - 510 ps
     - +58 ps
     - the pins move up to 11 um south, closer to the ingress queue
   * - south ports (560 ps outside)
     - 400 ps
     - +58 ps
     - better: the south edge is 18 um shorter
   * - pending write stage
     - 1.0 ns
     - +57 ps
     - about the same: B's wider channel gives the merge room, and puts the
       facing columns' pins 1.3 um farther apart
   * - priority select, first stage
     - 1.0 ns
     - +74 ps
     - channel C narrows, so the stage of banks 2 and 3 sits south of the
       band; reported for each bank at placement
   * - grant compare into the pending banks' address
     - 1.0 ns
     - +109 ps
     - about the same
   * - SRAM margin (read-modify-write at 1.5 times the view)
     - 1.0 ns
     - -33.4 ps
     - a report, not a limit, as in release 2.0; compared on the routed
       layout

Sign-off must read at least release 2.0's +7.0 ps at FF, hold slack counted
after the 8 ps hold uncertainty. Release 2.0 reached that without repair at
its worst end, while the flow repaired to 2 ps. Release 3.0 repairs to 9 ps
beyond the uncertainty at FF and SS in both modes (``HOLD_MARGIN_PS``), the
target plus twice the largest gap seen between the flow and sign-off, and
only at the ends that miss it. The hold cells this adds are counted on this
layout.

What changes for the integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is 214.164 x 144.72 um, and the abstract
  (``views/release-3.0/mysore_vlpi.lef``) and timing models are its own.
- The pins keep their edges, layers and order, at new positions.
- Twelve bump sites feed the block, six for each rail, and none lies over the
  keep-out. The monitor in the keep-out is fed from a bump outside the block,
  through the keep-out's north or east side, on any layer.
- The keep-out is free of the block's shapes on every layer, M8 and M9
  included. The top must keep its own M1 to M7 wiring out of it, except the
  monitor's.
- The clock's insertion delay, to which the port budgets are referred, is
  about 260 ps at SS against release 2.0's 273.8 ps. The timing models carry
  the routed figure.


Release 3.1
-----------

Release 3.1 is release 3.0 with groups of spare cells placed in its base
layers, so that a later change of function can be made in metal and vias
alone, with every cell, fill included, where it is. The spares are not logic
of the function: while unused, their inputs are tied and their outputs drive
nothing, so they make no timing path. Everything else is release 3.0's: the
netlist from synthesis (byte for byte), the constraints, limits, outline,
pins, bump sites, grid, SRAM band and keep-out. Release 3.1 replaces release
3.0 in place, with the same abstract and timing models of its own. Its
settings stand in ``flow/spare/``, read when make runs with ``GRADE=spare``,
and its build in ``build/spare``.

Spare group
~~~~~~~~~~~

A group holds what a small fix of control logic usually needs: an inverter
or buffer on a signal, a gate on an enable, an AND-OR select, a compare of
two bits and one state bit. We took the families from the netlist's gate use
(release 3.0's synthesis, 56,949 cells):

.. list-table::
   :header-rows: 1

   * - Family in the netlist
     - Cells
     - Spare cells
   * - inverters (9,678 of them INVx1)
     - 10,282
     - two INVx1
   * - buffers
     - 106
     - one BUFx2
   * - two-input AND, OR, NAND and NOR
     - 6,085
     - two NAND2x1, two NOR2x1
   * - AND3, OR3 and wider AND and OR
     - 3,897
     - one NAND3x1, one NOR3x1
   * - AND-OR and OR-AND (AO, OA, AOI, OAI)
     - 21,762
     - one AOI22x1, one OAI22x1
   * - XOR and XNOR
     - 324
     - one XNOR2x2
   * - flops (one scan twin, SDFHx1)
     - 13,205
     - one SDFHx1

Each cell takes the drive that the netlist uses most for its family. The
design bars the ``xp`` cells from synthesis and repair, so the group uses
none, and XNOR2x2 is the only XNOR of the netlist. Spares are LVT, because a
spare that a later change uses may land on a path with little slack. One
TIEHIx1 and one TIELOx1 hold every input of the group: the NOR and OAI
inputs go high, all others low, the flop's clock, scan enable and data
included. A group is 15 cells, 6.426 um long in one row (1.735 um2). Its
leakage at TT is about 15.8 nW, taken as the mean of the cells' states on
VDD.

A group serves small control fixes. A wide compare, such as a stall on a
same-word match in the pending read-modify-write (about ten XNORs), would
take the XNORs of several groups over 60 to 100 um inside a one-cycle loop,
and needs a base-layer change.

Placement
~~~~~~~~~

The groups stand on a grid of at most 20 um pitch, so that every logic
cell has a full group within 20 um (Manhattan). The region south of the
band takes a regular grid, and each free column of the band, the four
channels and the strip between the last SRAM column and the east edge, a
line of groups on its centre line. A regular grid over the channels would
leave about one channel in two without a group. Each pitch is the extent
divided into the fewest steps of at most 20 um, with the points in the
middle of their steps:

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Pitch (um)
     - Groups
     - Farthest cell from a point (um)
   * - south of the band
     - 212.004 x 55.764
     - 19.27 x 18.59, 11 by 3
     - 33
     - 18.9
   * - channels V, A, B and C
     - 84.096 deep each
     - 16.82, 5 each
     - 20
     - 19.6 (V, up to the tag SRAM's far side), 18.5 (B)
   * - strip under the keep-out
     - 23.92 x 61.256
     - 15.31
     - 4
     - 19.6
   * - total
     -
     -
     - 57
     -

The farthest figure is half the pitch across plus half the pitch along,
measured to the grid point. The check measures the distance from each logic
cell's centre to the nearest edge of a full group's box, Manhattan, and the
box reaches about 3.2 um either side of its point, more than the 2 um by
which a group may stand off its point. Channel V reaches east over the rows above the tag SRAM, which are
served from its line. The spare stage finds the regions by query from the
core, the SRAMs with their row halos and the keep-out's placement blockage,
and it places each group in the free part of a row nearest its point, within
2 um. Channel V's rows are 4.43 um wide between the halos, so a group there
is laid out as a cluster over two rows. No group stands in the keep-out or a
halo.

The 57 groups add 855 cells (1.3% of release 3.0's 64,846 routed
instances) and 98.9 um2, 0.33 points of the core's utilization, and about
0.9 uW of leakage at TT (8.8 uW at SS).

The spares are a departure from the requirements, which ask that every cell
serve the function and for full scan throughout. Release 3.1 is asked for so
that a late change can be made in metal alone, and the 855 cells, their area
and leakage and the 57 flops off the chains are the price of that.

Flow
~~~~

The spare stage runs after global placement and ahead of the scan stitch, in
the same step. It creates the groups, fixes them on their places and ties
their inputs, and detailed placement then legalizes the other cells around
them. Release 3.0's stages then run unchanged: the scan stitch, the clock
tree, repair, routing, fill and the GDS.

- Every spare is named ``spare_<group>_<role>``, so that a script finds it by
  query. Groups south of the band are ``s<column>_<line>``, counted from the
  southwest, and those of the band ``v``, ``a``, ``b``, ``c`` and ``strip``
  with their index from the south (``spare_b3_nand2_0``). The tie cells'
  roles are ``tiehi`` and ``tielo``, and they drive the nets
  ``spare_<group>_tie_high`` and ``spare_<group>_tie_low``, since a netlist
  can't give a net and an instance one name.
- The combinational spares, the ties and the tie nets are set dont_touch, so
  that repair leaves them alone. The flops are not, because a dont_touch flop
  stops the clock tree builder; the stitch leaves them off the chains by
  name.
- The spare check runs after placement, after the tree's repair and after
  routing. Every group must be present, of its cells, on its place, with its
  inputs on its ties and its outputs open, and every placed logic cell,
  channels included, must have a full group within 20 um.

Test
~~~~

While unused, the 57 spare flops are the second exception to full scan,
beside the reset synchronizers' flops, because their clock is tied and their
outputs drive nothing. The chain check counts them apart by name, and any
other flop that is on no chain still fails it.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change starts from the spare list of the hand-off (instance,
cell, place and tie nets) and keeps every cell where it is.

- A spare gate is used by taking its inputs off the tie nets and onto the new
  logic, and its output onto the loads. An unused input of a used gate moves
  to the tie that does not control it: high for NAND and AOI inputs, low for
  NOR and OAI inputs.
- A used spare flop joins a chain of its own clock: chains 0 to 6 for a
  ``clk`` bit, never chain 7, and chain 7 for a ``clk_ring`` bit. Its SE goes
  to ``scan_en``, and its chain neighbours are flops of the leaf that clocks
  it, so that the shift path between them sees no skew between clock gates.
  Its clock comes from a leaf of the same clock whose gate enable covers
  every cycle in which the new bit must load, or from a free-running leaf
  with the enable built into D from the group's gates. A gated leaf that
  opens only on register writes, say, would load the bit on those cycles
  alone.
- SDFHx1 has no reset pin, so D must take the domain's synchronized reset
  from the group's gates. Every clock gate opens while its domain's reset is
  asserted, so the clear is loaded on any leaf.
- The scan flush, the four-state reset check and hold at FF in shift mode are
  run again on any change that uses a spare flop.
- A change of function is an ECO: its RTL patch stands in ``eco/``, the
  patched copy is synthesized again for equivalence to compare with, and
  sign-off runs whole on it, with a ``[frozen]`` check against the routed
  release 3.1 that keeps the base layers, pins and outline. Only the changed
  nets are routed, with every other net held as special wiring, and fill
  stays where it is. The DRC deck judges a sample of
  the die's windows, so the change's record names the windows that hold the
  edit and whether the sample judged them, and further draws are run until
  each one is.

Before release, one such change is tried on a scratch copy of the routed
release 3.1 and not released (the dry run in section Dry run of a metal-only
change of the verification notes).


Release 3.2
-----------

Release 3.2 is release 3.1 with six faults of the function mended. It is
built anew from synthesis on the patched copy, and everything else is
release 3.1's: constraints, limits, outline, pins, bump sites, grid, SRAM
band, keep-out and the 57 spare groups on their grid. It replaces release 3.1
in place, with the same abstract and timing models of its own. Its patches
stand in ``release-3.2/`` and go on in name order after release 2.0's, its
settings in ``flow/fix/``, read when make runs with ``GRADE=fix``, and its
build in ``build/fix``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault in releases 1.0 to 3.1
     - Mend
   * - ``1_recount_room``
     - A recount result entered a full virtual interrupt queue, so one
       virtual interrupt was lost.
     - The result waits for a place that no event holds (section Recount).
   * - ``2_page_copies``
     - After INV_VPE a cached page kept the old entry's doorbell INTID and
       pending table base for its doorbells, fills and write-backs.
     - INV_VPE of a vPE whose page is cached reads the entry again, and the
       page slot takes both fields before the response.
   * - ``3_resident_clears``
     - Every resident clear took a pending read-modify-write, so clears to
       one bank ran at 0.56 a cycle, and a clear whose pending line was not
       cached waited for its fill, up to 45 cycles.
     - A resident clear is presented like a set. It takes a read-modify-write
       only when its word holds a pending bit, and a clear whose line is not
       cached clears the bit after it has been presented (section Pending
       read-modify-write).
   * - ``5_recount_doorbells``
     - A RECOUNT of a non-resident vPE was answered while a doorbell for an
       older event waited.
     - It waits for the doorbell queue as SCHEDULE does.
   * - ``6_reset_ports``
     - ``its_evt_ready`` and ``its_cmd_ready`` were still high at the second
       edge after ``rst_n`` fell, and what they took there was lost.
     - A copy of the core reset register closes both (section Clocks, resets
       and modes).

The testbench patch ``tests_tb.patch`` adds a test for each fault and makes
the resident rate and hit latency figures cover clears (verification notes,
section Release 3.2). The mends add no cycle to the hit path. They add 1,410
cells after synthesis (2.5%), about 1,000 of them for the read of each slot's
summary bit in the page lookup.


Release 3.3
-----------

Release 3.3 is release 3.2 with resident clears to words that hold pending
bits brought to one a cycle. In releases 1.0 to 3.2 every such clear took a
place of its own in the read-modify-write queue of four places. A bank takes
one every two cycles, so a stream of them to one bank filled the queue, and
issue stopped for every event until it drained (0.56 events a cycle with
clears from four vPEs to one word index). It is built anew from synthesis on
the patched copy in release 3.1's implementation, like release 3.2, and
replaces release 3.2 in place with the same abstract. Its patches stand in
``release-3.3/`` and go on in name order after release 3.2's, its settings in
``flow/clear/``, read when make runs with ``GRADE=clear``, and its build in
``build/clear``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``1_clear_merge``
     - The queue has eight places, each with a bit mask, and a clear merges
       into a queued clear of its word (section Pending read-modify-write).
   * - ``tests_tb``
     - Adds the test ``clear_pending_bank_rate`` and makes the resident rate
       take its stream (verification notes, section Release 3.3).

The queue's masks add 539 registers, and synthesis gives 2,330 cells more
than release 3.2 (60,700 cells, 8,558 um2 of cells against 8,219). The grant
does not feed the merge decision. A clear that merges into the place granted
in the same cycle also sets its bit in the mask that the write stage takes,
which keeps the grant out of the place and count logic. The placed figure
that the floorplan check holds is derived as release 3.0's was: 8,558 um2
against the plan's 8,095 adds 1.6 points over the 29,765 um2 core, so the
check holds release 3.3 to 68.2%, within 2 points.


Release 3.4
-----------

Release 3.4 is release 3.3 with the pending banks served apart. In releases
1.0 to 3.3 the next read-modify-write came from the head of the queue alone
and waited while its bank was being written, so every place behind it
waited too, whatever bank it needed. With the banks in random order one
operation in four follows one for its own bank, which held events to 0.80
to 0.83 a cycle, and more words of one bank than release 3.3's eight places
could hold stopped issue for every event. It is built anew from synthesis
on the patched copy in release 3.1's implementation, like releases 3.2 and
3.3, and replaces release 3.3 in place with the same abstract. Its patches
stand in ``release-3.4/`` and go on in name order after release 3.3's, its
settings in ``flow/banks/``, read when make runs with ``GRADE=banks``, and
its build in ``build/banks``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``1_bank_engines``
     - The queue becomes a pool of sixteen places with an age record, each
       bank takes its own oldest place into a write stage of its own, and
       results come back by bank (section Pending read-modify-write).
   * - ``tests_tb``
     - Adds five tests of the bank streams, makes the resident rate take a
       stream over the banks in random order and one over random words of
       one bank, makes the ``resident`` run fail when any other of its
       streams falls below one event a cycle, and adds streams to the
       ``bank`` run that reach every place of the pool (verification notes,
       section Release 3.4).

The pool, its age record and the four write stages add 1,352 registers, and
synthesis gives 9,705 cells more than release 3.3 (70,405 cells, 9,869 um2
of cells against 8,558). The placed figure that the floorplan check holds is
derived as release 3.0's was: 9,869 um2 against the plan's 8,095 adds 6.0
points over the 29,765 um2 core, so the check holds release 3.4 to 72.6%,
within 2 points.


Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 1.25 ns, 40 ps uncertainty, 5% OCV
   * - SRAM clock to output (0.218 ns, +10% for a typical-only view) to
       capture flop
     - 0.24 + 0.05 wire + 0.03 setup, 0.9 ns spare
   * - pending read, merge, write back
     - 0.24 + 0.12 merge and bypass mux + 0.05 wire + 0.055 setup, about 0.7
       ns spare
   * - 64-to-1 priority minimum
     - two stages of three compare-select levels, about 0.35 ns each
   * - west input to first register
     - 1.25 - 0.45 - 0.04 = 0.76 ns for wire and setup
   * - east output from last register
     - 1.25 - 0.68 - 0.04 = 0.53 ns for clock-to-output and wire
   * - south, either way
     - 1.25 - 0.56 - 0.04 = 0.65 ns

Hold is repaired at both corners to 2 ps beyond the 8 ps hold uncertainty.
Sign-off has read hold at FF at most 1.0 ps below the flow's final figure
(runs route-08 and route-09), and the margin is twice that gap.
