Verification
============

The top-level testbench ``mysore_vlpi_tb`` holds the block once as ``dut``,
with default parameters, and drives it only at its ports. The one exception
is the stuck bits of the SRAM models (section SRAM models). Every output
transfer is compared with a reference model written from the interface
specification (Mysore-VLPI interface), with the requirements and the design
specification as background. The testbench never looks inside the design. Each
run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. The sign-off bench check builds it and runs every entry of the
bench plusargs in ``design.json``, adding ``+period_ns=1.25``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tb_pkg.sv``
     - reference model, sparse memory, random numbers, ring packet record
   * - ``tb/axi_mem.sv``
     - AXI4 slave memory
   * - ``tb/axi_monitor.sv``
     - AXI4 protocol monitor, present in every run
   * - ``tb/mysore_vlpi_tb.sv``
     - clocks and resets, port agents, register ring agent, runs, watchdog
   * - ``tb/fakeram_256x64.sv``, ``tb/fakeram_256x128.sv``,
       ``tb/fakeram7_256x34.sv``
     - SRAM models that sign-off uses in place of the kit's
   * - ``tb/sram_fault_pkg.sv``
     - stuck bits of the SRAM models

Release 1.1 adds the ``BIST_FAIL`` register. Its testbench is the copy that
make builds in ``build/eco/tb`` from ``tb/`` and ``eco/bist_fail_tb.patch``,
and the sign-off configuration of release 1.1 runs it on the patched RTL.
This note describes that copy. ``tb/`` stays as release 1.0 left it.

Reference model
---------------

We feed the model every event and command in the order the ports accepted
them, and it keeps what the specification makes observable: the vPE table
entries, the pending page of each vPE as 128 words of 64 bits, and the
configuration bytes, which it reads from the testbench memory. From these it
builds the expected outputs.

- A resident event expects a virtual interrupt of its own kind with the
  entry's target and the configuration byte, enabled or not. A resident clear
  also clears the pending bit.
- A non-resident event changes the pending bit. A set that newly sets an
  enabled ID leaves a doorbell obligation.
- SCHEDULE and RECOUNT run the recount rule (lowest priority value among
  pending enabled IDs, lowest INTID among equals), expect a virtual interrupt
  of kind recount and clear that bit. The response carries ``found``.
  RECOUNT of a non-resident vPE expects status 2, an unknown opcode status 1.
- Virtual interrupts are matched per vPE in order, responses in command order.
- After a SYNC that nothing followed, memory must hold every vPE entry and
  every pending page exactly as the model has them.
- Counters are read at quiet points and compared with the transfers seen.
- Memory BIST: from the stuck bits a run has set, the model predicts the
  failing map of ``BIST_STATUS`` and the value of ``BIST_FAIL`` (section First
  failure of a march). A core reset clears both registers, a ring reset keeps
  them, and a start clears ``BIST_FAIL`` unless BIST is busy.
- Access errors: a write other than to ``CFG_BASE``, ``VPE_BASE`` and
  ``BIST_CTRL``, and every access above 0x0C, must be answered with status 3.

Events for one vPE take effect in order, and commands are barriers, so the
acceptance order gives one valid history for each vPE. Where the ports leave
the order open, the model takes the weaker side. A two-beat command takes its
place at its first beat, and an event taken between its beats counts after it.
The sources never put an event for a vPE between the beats of a command for
the same vPE.

Doorbells
~~~~~~~~~

Doorbells are deferred, so their timing is only bounded. The model numbers
every accepted event and command (its step) and keeps, for each vPE, the steps
at which "non-resident with an enabled pending ID" became true or false. A
response shows that every step up to its command has taken effect.

- A doorbell is allowed if that condition held at some step between the last
  response seen while the doorbell port was empty and the newest accepted
  step. So a doorbell presented after the response of a SCHEDULE, or of a SYNC
  that follows a clear, fails. One presented in the same cycle as the response
  passes.
- Every obligation taken before a SYNC must be met by a doorbell for that vPE
  presented at or before the SYNC response, unless a clear of the ID, a
  SCHEDULE or a RECOUNT came first. If the doorbell port holds a doorbell at
  that moment, the check waits until the port is empty, because doorbells
  already queued may still come.
- The end of BIST is checked like a SYNC.

Port timing
-----------

Inputs change a quarter period after the rising edge of their clock, and all
signals are sampled at the falling edge, where they hold their values for the
next rising edge. A transfer is counted at the edge after a sample with valid
and ready both high. An output is presented in the first cycle its valid is
high, and its data must hold until the transfer. Latency is the number of
edges from the edge that accepts an event to the edge that raises the valid of
its virtual interrupt.

The event and command sources run in one of two modes. In the ordered mode,
used for directed sequences, an item goes out only after every item queued
before it was taken. In the free mode the two ports run side by side, so an
event and a command can be taken at the same edge. Sinks and AXI channels get
random ready, except in the throughput runs.

AXI memory and monitor
----------------------

The memory answers with a random latency in a set range, returns bursts of
different IDs in any order and, where a run asks for it, interleaves their
beats. Read data are taken when AR is accepted, and write data enter memory
only when B is sent, so a read that overtakes a write to its line sees the old
data. It can answer with SLVERR at a set rate, with correct data. Until the
first reset has acted it accepts nothing. The R and B payloads are random
while their valid is low, as are the event and command data.

The monitor checks in every run:

- valid held until its handshake with a stable payload, on all five channels;
- AW with LEN 0, SIZE 5, INCR, 32-byte aligned, to a vPE entry or a pending
  page, never to a configuration table;
- AR with SIZE 5 and INCR, LEN 1 only for an aligned configuration line, LEN 0
  for a vPE entry or pending line;
- W with WLAST on every beat, paired with AW in order, a W burst at most 8
  ahead of its AW, strobes of all 32 bytes for a pending line and of one
  aligned 8-byte entry for a vPE entry;
- R and B only for outstanding IDs, RLAST on the last beat, B after its W;
- no AR to a line with a write waiting for its AW or B;
- no new AR or AW while the core is in reset, after two edges for the reset
  synchronizer;
- from the third ``clk`` edge after time zero until ``rst_por_n`` rises, AWVALID,
  WVALID and ARVALID low and no AW, W or AR handshake;
- after a core reset or BIST, as the ports reopen: AW and W counts equal,
  nothing outstanding, no request valid. At the end of a run: no write
  outstanding.

Register ring
-------------

The testbench plays the controller and the rest of the ring. It sends
requests with hop count zero for the block, requests with other hop counts and
responses from other nodes, all as 7-byte packets with random idle bytes
between them. Every byte on ``ring_out`` is compared with the byte on
``ring_in`` two ``clk_ring`` cycles earlier: the hop count of a passing
request drops by one, responses pass unchanged, and a request for the block
comes back in place as its response. The status must be 0 to 4, and a read may
return data only after the same address was answered with status 1 and
nothing ended that read. Status 2 is required from 50 ns after ``rst_n`` falls
until it rises, and refused from 50 ns after the ports reopen, which covers the
three ``clk_ring`` cycles of the synchronizer.

Resets
------

``rst_n`` and ``rst_por_n`` are low from time zero and released together.
Nothing is judged by the model until the ports first open. The AXI master
starts in a random state, so the monitor holds its request channels to the
power-on reset from the third ``clk`` edge on. The first two edges are left to
the reset synchronizer and the master's mode register, because a reset that is
low from time zero gives no falling edge, and both then take it at clock
edges. A later core reset asserts
``rst_n`` alone, at a quarter period after a rising edge.

- Transfers at the first two edges after ``rst_n`` falls are still checked
  against the model, which then drops everything in flight.
- From the third edge until the ports reopen, ready and valid of every ``its_``
  and ``rd_`` port must be low.
- At reopen the model reloads every vPE entry and pending page from memory and
  takes the registers as zero. An event and a command offered during the reset
  must be taken at the first edge their port's ready is high.

A ring reset asserts ``rst_ring_n`` alone. ``ring_out_frame`` must be low from
the first ``clk_ring`` edge after it falls. The block is taken to be out of
reset two edges after ``rst_ring_n`` rises, and the first byte at the next edge
must be handled. What is left of a packet cut by the reset must pass
unchanged.

SRAM models
-----------

Sign-off simulates the three macros with our own models in ``tb/``, named in
the macro entries of the sign-off configuration. They have the kit's ports
and behaviour, except that a write replaces the word instead of being ORed
into it. A read takes the old word when it meets a write, a cycle without
chip enable leaves the output unknown, and an unknown write enable or address
spoils the whole array.

Every model enrolls its hierarchical name in ``sram_fault_pkg`` at time zero.
The testbench sticks one bit of one word by naming the SRAM wrapper instance
(``u_cfg_tag``, for example), and the stuck value then shows on every read of
that word. Two models can hold a stuck bit at the same time. A stuck bit can
also be set to show only from the nth read of its word on, counted from the
moment it is set. The name must match exactly one model, or the run fails.
This keeps the testbench out of the design's hierarchy, and it works on the
netlists too, where the wrapper name survives in the flattened macro name. No
stuck bit is set unless a run asks for one.

The ``bist`` run sets the stuck bits at a quiet point after a SYNC or a BIST,
so no dirty line is left for the write-back before the march and no read of
the word comes before it. It releases them when ``BIST_STATUS`` shows done,
before traffic resumes.

First failure of a march
~~~~~~~~~~~~~~~~~~~~~~~~

We walk March C- element by element in the model, in the order of the
interface specification (section First failure). Element 0 writes zeros.
Elements 1 and 2 run upwards with the pairs (r0, w1) and (r1, w0), elements 3
and 4 run downwards with the same pairs, and element 5 reads zeros upwards.
All eleven SRAMs march together, so a read of one address is one operation
in every macro. Each element reads every word once, so a bit that sticks from
read n on fails first in element n. The first read that returns the wrong
level in any macro gives the captured value:

- valid set, the element and the address of that read, and background equal
  to the level that the read expected;
- the lowest failing macro index, and several set when more than one macro
  fails on that read.

Every macro that fails on any read of the march sets its bit in the failing
map. Every case also carries the ``BIST_FAIL`` value worked out by hand, and
the run fails if the model predicts another.

While BIST runs, ``BIST_FAIL`` must read 0 or the predicted value, right
after the start and at every poll. A register that the start left uncleared,
or that a later failure overwrote, shows a third value. At done, both
registers must equal the prediction exactly.

.. list-table:: Stuck bits of the ``bist`` run, in run order
   :header-rows: 1
   :widths: 40 8 16 16 20

   * - Stuck bits (wrapper, word, bit, level, first read)
     - Element
     - ``BIST_STATUS``
     - ``BIST_FAIL``
     - Around the march
   * - none (started in mid-traffic)
     -
     - 0x0000_0006
     - 0x0000_0000
     - second start while busy
   * - ``u_pend_bank2`` (256x64), 0xFF, 63, 1
     - 1
     - 0x0200_0002
     - 0x8000_91FF
     - second start while busy
   * - ``u_cfg_bank1`` (256x128), 0x00, 0, 0
     - 2
     - 0x0008_0002
     - 0x8000_3A00
     - second start while busy
   * - ``u_cfg_tag`` (256x34), 0x5A, 33, 1
     - 1
     - 0x0040_0002
     - 0x8000_615A
     - second start while busy
   * - ``u_vpe_way1`` (256x64), 0x81, 17, 0
     - 2
     - 0x0002_0002
     - 0x8000_1A81
     - second start while busy
   * - ``u_cfg_bank3``, 0x37, 100, 0 and ``u_pend_bank0``, 0x37, 0, 0
     - 2
     - 0x00A0_0002
     - 0x8001_5A37
     - second start while busy
   * - ``u_vpe_way1``, 0xC8, 5, 1, read 3 and ``u_pend_bank3``, 0xC8, 60, 1,
       read 3
     - 3
     - 0x0402_0002
     - 0x8001_13C8
     - second start while busy
   * - ``u_vpe_way0``, 0x90, 63, 1 and ``u_pend_bank3``, 0x21, 7, 1
     - 1
     - 0x0401_0002
     - 0x8000_A121
     - second start while busy
   * - ``u_cfg_bank2``, 0x10, 127, 0, read 4 and ``u_cfg_tag``, 0xF0, 0, 0,
       read 4
     - 4
     - 0x0050_0002
     - 0x8000_6CF0
     - core reset after done
   * - ``u_cfg_bank0``, 0x6B, 64, 1, read 5
     - 5
     - 0x0004_0002
     - 0x8000_256B
     - ring reset 300 cycles after the start and after done
   * - ``u_cfg_bank1``, 0x9E, 127, 1, read 5 and ``u_pend_bank2``, 0x4D, 0, 1,
       read 5
     - 5
     - 0x0208_0002
     - 0x8000_954D
     - second start while busy
   * - ``u_pend_bank1``, 0x02, 31, 1, released after the capture
     - 1
     - 0x0100_0002
     - 0x8000_8102
     - second start after the capture
   * - ``u_vpe_way0``, 0x00, 0, 1
     - 1
     - 0x0000_0000
     - 0x0000_0000
     - core reset after the capture
   * - none
     -
     - 0x0000_0006
     - 0x0000_0000
     - second start while busy

The cases with two macros cover two failures on one read (the lower index and
several), two on different reads in the upward elements 1 and 5 (the earlier
address wins over the lower index) and two in the downward element 4 (the
higher address comes first). The element 5 case also catches an address or
element taken one pipeline stage away from the failing read, which elements
1 to 4 cannot show, because the operation next to each of their reads is the
write of the same address.

A start written while BIST runs must be ignored. In the case that tests it
the start follows a poll that showed the capture, and the stuck bit is then
released, so a march started again would end with pass and ``BIST_FAIL``
zero. The second start written into every other march comes before its
capture, where a start that restarted the march would leave the same
values.

Each reset of one domain is followed by a read queued to go out in the first
ring access after the reset ends:

- After a core reset alone, the read goes out as the ports reopen and may be
  answered with status 2 or 1 before its data. ``BIST_FAIL`` and
  ``BIST_STATUS`` must both read 0, after a finished march and after a march
  cut by the reset once its failure was captured. The bases are then written
  again.
- After a ring reset alone of 7 ``clk_ring`` cycles, the read must start at
  the third ``clk_ring`` edge after ``rst_ring_n`` rises and be answered with
  status 1. During the march ``BIST_FAIL`` must then read 0 or the
  prediction, and the march must end as predicted. After done both registers
  keep their values.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - Run
     - Drives
     - Checks beyond the model
     - Covers
   * - ``smoke``
     - ID, base and refused registers over the ring, resident and
       non-resident events, rejected events, every command, SYNC
     - register values, ``BIST_FAIL`` zero after reset, status 3 for every
       refused access from 0x00 to 0x0F and at 0x8C, counters, STATUS 0x5
       when idle, hit latency
     - ports and registers
   * - ``resident``
     - 600 resident sets on warm entries and lines, sinks always ready; then
       hits while a recount fetches and walks a full page; then resident sets
       from eight vPEs, one a cycle, while the page is walked again with
       every line cached
     - events per cycle, hit latency during the recount, presentations
       during the walk under the stream, walk duration
     - requirements, section Function (throughput); DR1; starvation rule of
       the configuration arrays
   * - ``bank``
     - 256 non-resident sets, each newly setting an ID, to distinct words of
       pending bank 0 in eight cached pages
     - events per cycle
     - requirements (one event every two cycles per bank)
   * - ``recount``
     - SCHEDULE of a page whose 128 words are all non-empty and of a page with
       one word, all lines and configuration cached; hits during a walk; a
       sweep in which every word and every bit position wins once beside
       non-pending IDs of lower priority value; eight cold pages in all page
       slots, each recounted line by line
     - words per cycle, hit latency during the recount
     - requirements (one word per cycle); DR1, DR3
   * - ``misses``
     - AXI latency 150 to 250 cycles, ready 70%, 3% SLVERR, interleaved R;
       hits behind vPE and configuration misses of another vPE; per-vPE
       order behind misses; recount of a page evicted with a bit set; refetch
       of a line (six times) and of a vPE entry while their writes wait for B
     - hits behind a miss within 20 cycles, AXI_ERRORS
     - DR2, DR3; order rules
   * - ``commands``
     - 400 random events and commands with random readiness; sets whose
       doorbell checks wait behind a recount and a backlog, followed by a
       clear, a SCHEDULE and a SYNC; nine more pages wanting the slot;
       doorbells owed by nine vPEs through a nearly stalled doorbell port; a
       recount result queued behind other virtual interrupts; a
       disabled resident ID; resident clear before RECOUNT; unknown opcodes;
       RECOUNT of a non-resident vPE; INV_CONFIG and INV_VPE after the tables
       change in memory; hits during a recount
     - no stale doorbell, doorbells before the SYNC response, hit latency
     - DR6, DR9, DR1
   * - ``reset_core``
     - ``rst_n`` while an AW waits for its W and reads are outstanding;
       ring reads during the reset; an event and a SCHEDULE offered before
       the ports open; traffic afterwards on the tables at base zero; a reset
       with ``test_mode`` high, where the reset pin bypasses its synchronizer
     - drain by the monitor, ports closed, status 2, first-cycle transfers,
       registers and counters from zero
     - DR7; reset rules
   * - ``reset_ring``
     - ring resets while a request passes, while a read crosses and for one
       cycle inside a passing packet, under core traffic; accesses in the
       first cycle after each
     - frame low, cut packets, status 1 then data, registers and counters
       kept
     - reset rules
   * - ``bist``
     - BIST started over the ring during traffic, with checks waiting behind
       a recount; a second start while it runs; then twelve more with stuck
       bits in one or two macros, with core and ring resets around them, and
       a last one with none (section First failure of a march)
     - ports closed for at least 2,560 cycles, doorbells and memory complete
       at reopen, busy then done and pass, traffic afterwards; with stuck
       bits, the failing map and ``BIST_FAIL`` as predicted, during the march
       and at done, and both registers in the first access after each
       reset
     - DR8; requirements, section Targets (BIST read back over the ring);
       ``BIST_FAIL``
   * - ``workload``
     - non-resident sets over six cached pages, one pending bank after
       another, while six SCHEDULEs recount cold pages
     - overlap of storm, recount and AXI reads
     - DR4; activity for power
   * - ``random``
     - six rounds of random events and commands on 21 vPEs of two
       configuration tables (one with many priority ties), three vPEs in one
       cache set, random readiness, AXI latency 5 to 80 with 2% SLVERR
     - memory and counters after each round
     - all rules together
   * - ``models``
     - the 21 counterexamples of the protocol models, one after another, then
       a page slot eviction after seven of eight pages were touched, a
       recount of a full page under a stream of resident events, a
       SCHEDULE answered while checks of its page still wait, and reads of
       all three caches waiting while ARREADY is low
     - memory after each case, the written-back page, recount duration, no
       doorbell after the SCHEDULE response, order of the AXI reads
     - protocol models, page slot LRU, starvation rule, SCHEDULE clearing
       the checks of its page, round robin of the AXI read queue

Every run ends with a SYNC, a memory comparison and a check that nothing
expected is missing. A watchdog ends a run after 400,000 core cycles, and each
wait has its own limit.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 12 44 14

   * - Figure
     - Run
     - Measured as
     - RTL
   * - ``resident_events_per_cycle``
     - ``resident``
     - the lower of the acceptance and presentation rates over the stream
     - 1.000
   * - ``bank_events_per_cycle``
     - ``bank``
     - acceptance rate after the first 48 events, over whole periods of the
       stall pattern, as the design specification's Targets section defines
       throughput
     - 0.500
   * - ``recount_words_per_cycle``
     - ``recount``
     - 127 over the difference in command-to-response cycles between the
       full page and the one-word page
     - 1.000
   * - ``hit_latency_cycles``
     - ``smoke``, ``resident``, ``recount``, ``commands``
     - largest latency of probes, each a resident set on a cached entry and
       line, sent with nothing else in flight and ``rd_virq_ready`` high;
       probes over 7 also fail the run
     - 5
   * - ``walk_events_per_cycle``
     - ``resident``
     - presentations per cycle of the eight-vPE stream while a cached page
       is walked, from nine cycles after the first presentation to 40 cycles
       before the response
     - 0.889
   * - ``workload_overlap_cycles``
     - ``workload``
     - cycles that accept a non-resident event while a SCHEDULE waits for its
       response and an AXI read is outstanding
     - 1,421
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - the window of the storm, for the power analysis
     - 12,609, 16,507

Together the runs cover 98.6% of the RTL's lines and 98.2% of its branches
(sign-off coverage check, against 90% for each).
The landing checks run coverage with the bench from RTL freeze on.

A recount measured from its command to its response holds a fixed cost for
the vPE entry write and the result, so a full page alone would show 128 words
in 150 cycles. The difference between the two pages removes that cost and
gives the walk rate, which the requirement states. Hit-latency probes during a
recount start 16 cycles after the SCHEDULE is taken, with its vPE entry
cached, because events taken after a command wait until it has taken effect.

Under a resident stream the recount gets the configuration arrays only by
the starvation rule, so a walk takes 9 cycles a word and the events keep 8
cycles in 9. The ``resident`` run checks both sides of that rule on a page
with every line cached. The presentations in the window must reach 8/9 of its
cycles, less 3 for its edges, and the walk must end within 9 cycles a word
plus 40 (1,192 cycles). The RTL presents 998 events in 1,122 cycles and walks
the page in 1,185 cycles. The stream comes from eight vPEs. A stream from
one vPE, as in RECOUNT_UNDER_STREAM, lets the same walk finish in 704 cycles,
so it does not keep the arrays busy. In the RTL an event that loses the
arrays while the skid register is full goes back to the queue with the
younger events of its vPE, which leaves the arrays idle for a few cycles.

With each set newly setting an ID, every event also leaves a doorbell check,
and the one-bank stream depends on how the design shares the bank between
events and checks. A stream that sets IDs already pending gives the bank rate
without checks.

All twelve runs take about 4 to 5 s of simulation on the RTL (3.9 to 4.5 s
in the landing checks' run folder ``build/signoff/bench``), of which
``random`` takes up to 1 s, and ``bist`` and ``models`` 0.5 to 0.9 s each.
The ``bist`` run covers 30,400 cycles, of which the five starts with and
without stuck bits take 17,300. With the ``BIST_FAIL`` cases of release 1.1
it covers 58,400 cycles and fourteen starts in about 1 s, and the twelve
runs take 3.8 to 4.5 s together (sign-off's bench check on the patched
copy).

Protocol model cases
--------------------

The ``models`` run drives every counterexample of the protocol models
(Mysore-VLPI protocol models, section Counterexamples as tests) as a directed
case. Each case uses vPEs of its own, prints ``model case NAME`` and ends with
a SYNC and a memory comparison, so the model, the port checks and the AXI
monitor judge it. IDs whose bit index in their word is below 32 are enabled,
the others disabled. The case outcome maps onto the checks as follows:

- ordering of virtual interrupts and recount results: the model's per-vPE
  order;
- doorbells owed, stale or before a SYNC response: the doorbell rules above;
  the end of BIST is checked like a SYNC;
- no AR to a line while its write waits: the AXI monitor;
- the drain at a core reset, and the ports reopening only after the last B:
  the monitor's reopen check;
- pending bits after races: the memory comparison after the SYNC and the
  recount results of a later SCHEDULE.

Most cases are driven as written. Where the port sequence cannot be set up
exactly, we drive the nearest form:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Form driven
   * - RECOUNT_VPE_NOT_HELD
     - A's set brings its pending line in, so eight other vPEs are set first
       to evict A's page. The SCHEDULE then finds the line absent.
   * - EVICT_LOOKED_UP_SLOT
     - The least recently used page is taken as the first of the eight filled.
   * - FILL_OVERRULES_WRITE
     - The set to the present line follows the set that misses by 16 to 23
       cycles at a fixed read latency of 20, once per offset with a fresh
       vPE, so the set and the R beat meet over eight cycles.
   * - RESET_SKIPS_DRAIN, DRAIN_WITHOUT_W
     - The write-back comes from a ninth page taking a slot while WREADY is
       low, and the vPE miss from a vPE whose entry is not cached. ``rst_n``
       is low for 4 cycles once an AW owes its W and a read is outstanding.
       WREADY rises 20 cycles after ``rst_n`` rises, or one cycle after it
       falls. The bases are written again after the reset, and the first
       events after it are checked by the model.
   * - BYPASS_PASSES_RECOUNT, EVENT_PASSES_FILL
     - The bound on refusals is an assertion inside the pending cache. The
       run checks only that SCHEDULE is answered within the wait limit and
       that all results and memory are right.
   * - BIST_SKIPS_CHECKS
     - A's doorbell is judged at the reopen after BIST, which follows the
       done status.

Two more cases answer mutants that no run caught. PAGE_SLOT_LRU fills all
eight page slots with dirty pages, touches seven of them and sets a ninth
page. Every AW to a pending page in the next 300 cycles must be to the
untouched page. RECOUNT_UNDER_STREAM recounts a page with all 128 words
non-empty and present while a resident event is offered every cycle. Because
a requester refused 8 cycles in a row wins the configuration arrays, the
recount must answer within 9 cycles a word plus 40 cycles for the pipeline
(1,192 cycles). The RTL takes 704 cycles. The events of that stream are not
held to the hit latency limit, because at one event a cycle every cycle the
recount takes adds a cycle of queueing.

SCHEDULE_BEHIND_CHECKS answers a fault that no run caught, a SCHEDULE that
leaves the checks of its page. Two doorbells fill the stalled doorbell port
and the check of a third vPE waits to push its own. vPE A then sets disabled
IDs in words 0 to 23 and two enabled IDs in word 100, and a SCHEDULE of A
follows. The SCHEDULE must not answer while the port is stalled, because
doorbells are owed for older events. The port opens once the recount result
has left, so the response follows as soon as the port drains, while the
checks of A would still wait. A check that the SCHEDULE failed to clear
reaches word 100 about 250 cycles later and rings for a resident vPE, which
the doorbell rules refuse. A DESCHEDULE of A follows 600 cycles after the
response.

READ_ROUND_ROBIN checks the order in which the AXI read queue takes the three
caches (design specification, section Arbitration). The memory holds ARREADY
low, and events 40 cycles apart bring one read from each cache: a vPE entry
that is not cached, a pending line that is not present and a configuration
line dropped by INV_CONFIG. The block holds these three in its AR register and
read queue. Three more events then leave one read waiting in each cache, and
40 cycles later ARREADY rises. The testbench names each AR by its table
address, and the six must come in this order:

- vPE entry, pending line and configuration line, as they were asked for.
- Pending line, vPE entry and configuration line, which is the round robin
  after a configuration read.

An arbiter that moves on in a cycle without an accepted read turns while the
reads wait, so its order depends on the cycle of the release. The case
therefore runs three times, with the release one cycle later each time.
Pending lines are read for non-resident clears, which leave no doorbell check
and so no configuration read of their own, and the memory answers reads after
40 cycles, so no fill starts a new request before the six ARs have gone. The
case relies on the block holding exactly three reads behind a low ARREADY. A
deeper read path would take the second three in the order they came, and the
case would fail until it sends more reads ahead of them. The three rounds add
about 1,450 cycles to the ``models`` run.

Readings of the specification
-----------------------------

Where the interface specification leaves a choice, the testbench takes the
reading below.

- A transfer at the first two ``clk`` edges after ``rst_n`` falls is taken as
  before the reset, because the ports are registers behind the reset
  synchronizer.
- The ring block is out of reset two ``clk_ring`` edges after ``rst_ring_n``
  rises, so the first byte it must handle is the one at the third edge.
- A doorbell is rung when it is presented on ``rd_db``, and a response is given
  when it is presented on ``its_rsp``.
- RECOUNT of a non-resident vPE releases the doorbell obligations of that vPE,
  although its doorbells stay allowed.
- DESCHEDULE keeps the target field of the entry.
- A write response keeps the data bytes of its request, and a response keeps
  bits 5:4 of the type byte.
- ``STATUS`` reads exactly 0x5 when the block is idle.
- The recount result is presented no later than the response, because the
  specification lists the presentation, the clear and the answer in that
  order.
- A resident hit behind a miss of another vPE is presented within 20 cycles.
  The specification only allows the overtaking, and the design review
  requires it.

Scan flush and four-state reset check
-------------------------------------

Two short simulations of our own cover what sign-off does not trace: the scan
chains of the final netlist, and unknown values at the outputs after reset.
Both run on the kit's behavioural cell models without timing, copied under
the LVT and SLVT names, with the fakeram models corrected to store a written
word instead of ORing it into the old one.

``make scan-flush`` traces the eight chains through the netlist from each
``scan_in`` pin to its ``scan_out`` pin, through the AND gates with
``scan_en`` at both ends, and checks the lengths against the stitch. The testbench then holds ``scan_en`` and ``test_mode`` high and shifts
a pseudo-random stream of its own into every chain at 100 MHz: first the core
chains with ``clk`` alone, then chain 7 with ``clk_ring`` alone, then all of
them together. A chain passes when its output repeats its input stream after
exactly its length, inverted once for each flop, and when it held still while
the other clock ran. The target must first see the flush fail on three copies
of the netlist: chain 3 cut in its middle, the scan inputs of chains 0 and 2
swapped, and a flop of chain 7 moved to ``clk``.

.. list-table:: Scan flush on the routed netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
     - Result
   * - 0, 2, 4
     - ``clk``
     - 1,987
     - inverted
     - pass
   * - 1, 3, 5, 6
     - ``clk``
     - 1,988
     - as sent
     - pass
   * - 7
     - ``clk_ring``
     - 119
     - inverted
     - pass

``make four-state`` starts the block from unknown state, with every register
and SRAM word unknown. Both clocks stand still and high for 200 ns, which
leaves every clock gate's latch unknown, and ``rst_n``, ``rst_por_n`` and
``rst_ring_n`` fall just after time zero, so that the synchronizer flops take
their asynchronous reset as in silicon. The clocks then run, and all three
resets are released after 16 ``clk`` edges, the least the interface
specification allows. After 300 idle cycles with the sinks not ready, a ring
read of ``ID``, a burst of resident events against a stalled virtual
interrupt port, seven events and five commands follow (resident and
non-resident events, a doorbell, SCHEDULE with its recount, RECOUNT,
INV_CONFIG and two SYNCs) with random sink readiness. Then a DESCHEDULE writes
its vPE entry through while the memory holds the B response for 1,300 cycles,
and ``rst_n`` falls, rises after 500 cycles, falls after 100 more and rises
after 100 more, all inside the drain. An event and a SYNC follow the reset. We
treat every valid and
ready of the west, east and AXI ports and ``ring_out_frame`` as control. These
must be 0 or 1 at every sample from the second ``clk`` edge of the reset to the
end of the run, and the outputs that the interface note holds low in reset
must be low there. While a valid is high its payload must be known too (only
strobed bytes of the write data). The burst must be taken whole, exactly 21
events (16 queue entries and 5 in the virtual interrupt queue). The ports
must reopen 1,024 to 1,040 cycles after the first fall of ``rst_n``, because
the drain bound counts from that fall, and the ``its_`` and ``rd_`` outputs
must stay low until then. The scan outputs are not checked.

The check runs on the RTL and on the final netlist, and on the netlist again
with ``rst_por_n`` released one edge before and one edge after the other
resets. On the netlist it also starts from scan shift: 200 edges with ``scan_en`` and ``test_mode`` high and
random scan inputs, then test mode left in the order the interface
specification gives, which must pass. The RTL has no scan muxes, and its
decode of the AXI master's mode turns an unknown state into the hold state,
so only the netlist shows a wrong exit. The target must first see the check
fail on five bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - View
     - Failure
   * - command unit whose ``its_rsp_valid`` has lost its reset
     - RTL
     - ``its_rsp_valid`` unknown after the reset
   * - top with 32 queue entries
     - RTL
     - burst of 37 events
   * - AXI master whose drain bound starts again while ``rst_n`` is low
       (``tests/cases/four_state``)
     - RTL
     - ports reopened 1,306 cycles after the first fall
   * - test mode left with ``rst_por_n`` high
     - netlist
     - ``axi_wvalid`` unknown in the reset, from cycle 203
   * - ``scan_en`` and ``test_mode`` high through the reset
     - netlist
     - port readies and valids unknown or high in the reset

Shorter resets were tried on the netlist. With the clocks starting together,
``rst_n`` and ``rst_por_n`` released at one edge after 5 ``clk`` edges leave
``its_evt_ready`` unknown after the reset, and after 6 they pass. The crossing
request of the ring interface reaches the core through an unreset
synchronizer, and the first ``clk_ring`` edge comes at about the eighth
``clk`` edge. The 16 edges of the rule include two ``clk_ring`` edges.

Own checks under sign-off
-------------------------

Sign-off's faults check plants one fault for each own check in its copy of
the project and build. The check must pass on a clean copy and fail on the
fault with the line below. There the checks run with ``BUILT_ONLY=1``, so that
make reads the built files as they stand and remakes no flow stage.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line printed
   * - chain 5 of the routed netlist cut in its middle
     - ``make scan-flush``
     - ``scan_chains: chain 5: 0 scan paths leave net ...``
   * - ``rd_db_valid`` without its reset in the output queue RTL
     - ``make four-state``
     - ``UNKNOWN rd_db_valid after reset: ...``
   * - every LVT cell of the routed DEF changed to its SLVT twin
     - ``make check-targets``
     - ``TARGETS FAIL (slvt_share)``
   * - the first SRAM of the placed DEF turned to S
     - ``make check-floorplan``
     - ``MISS ... is S, not R0 (N) or MY (FN)``
   * - ``MAX_ROUTING_LAYER`` set to M9 in the flow settings
     - ``make check-floorplan``
     - ``MISS routing layers M2..M9, not M2..M7``
   * - pin ``rd_db_valid`` removed from the hand-off LEF
     - ``make handoff`` (view check)
     - ``MISS LEF: no pin rd_db_valid``

Release 1.2's configuration plants the same kind of faults in the swapped
layout:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line printed
   * - chain 2 of release 1.2's routed netlist cut in its middle
     - ``make vt-scan-flush``
     - ``scan_chains: chain 2: 0 scan paths leave net ...``
   * - every LVT and RVT cell of release 1.2's routed DEF changed to its SLVT
       twin
     - ``make vt-check-targets``
     - ``TARGETS FAIL (slvt_share)``

Two checks of release 1.2 carry their bad case in their own make target. The
leakage check (``make vt-leakage``) must first fail on release 1.1 against
itself, and the mode check (``make vt-check``) on release 1.1 against a guard
band of 1,000 ps.

Release 2.0's configuration plants these in the grade's build:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line printed
   * - chain 4 of release 2.0's routed netlist cut in its middle
     - ``make 1g-scan-flush``
     - ``scan_chains: chain 4: 0 scan paths leave net ...``
   * - ``rd_db_valid`` without its reset in the grade's copy of the output
       queue
     - ``make 1g-four-state``
     - ``UNKNOWN rd_db_valid``
   * - every LVT and RVT cell of the routed DEF changed to its SLVT twin
     - ``make 1g-check-targets``
     - ``TARGETS FAIL (slvt_share)``
   * - the first SRAM of the placed DEF turned to S
     - ``make 1g-check-floorplan``
     - ``... is S, not R0 (N) or MY (FN)``
   * - pin ``rd_db_valid`` removed from the grade's hand-off LEF
     - ``make 1g-handoff`` (view check)
     - ``MISS LEF: no pin rd_db_valid``
   * - the record's ``record_valid`` flop clocked straight from ``clk``
     - ``make 1g-clock-gating``
     - ``GATING FAIL (u_mbist.record_*)``

Release 3.0's configuration plants these in the compact outline's build:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line printed
   * - chain 4 of the routed netlist cut in its middle
     - ``make compact-scan-flush``
     - ``scan_chains: chain 4: 0 scan paths leave net ...``
   * - ``rd_db_valid`` without its reset in the copy of the output queue
     - ``make compact-four-state``
     - ``UNKNOWN rd_db_valid``
   * - every LVT and RVT cell of the routed DEF changed to its SLVT twin
     - ``make compact-check-targets``
     - ``TARGETS FAIL (slvt_share``
   * - the first SRAM of the placed DEF turned to S
     - ``make compact-check-floorplan``
     - ``... is S, not R0 (N) or MY (FN)``
   * - a VDD strap on M9 run through the keep-out of the routed DEF
     - ``make compact-check-floorplan-routed``
     - ``MISS supply wire on M9 in the keep-out``
   * - the routed DEF's die widened to 230 x 134.72 um
     - ``make compact-check-floorplan-routed``
     - ``MISS die 230 x 134.72 um does not fit the slot``
   * - a VDD shape on M9 in the keep-out of the hand-off LEF
     - ``make compact-handoff`` (view check)
     - ``MISS LEF: VDD has a shape on M9 in the keep-out``
   * - the record's ``record_valid`` flop clocked straight from ``clk``
     - ``make compact-clock-gating``
     - ``GATING FAIL (u_mbist.record_*)``

Four checks of release 3.0 carry their bad cases in their own make targets:
the floorplan cases (a die outside the slot, an M9 strap in the keep-out and
two south pins swapped, ``make compact-check-floorplan-cases``), a signal wire
on M3 in the keep-out (``make compact-check-floorplan-routed``), a clock report
with insertion, port register offset and clock slew over their limits
(``make compact-check-targets-cases``), and a layout with a pad over the
keep-out, which the source generator must refuse (``make compact-power-sources``).

Release 3.1's configuration plants these in the spare release's build:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line printed
   * - chain 4 of the routed netlist cut in its middle
     - ``make spare-scan-flush``
     - ``scan_chains: chain 4: 0 scan paths leave net ...``
   * - ``rd_db_valid`` without its reset in the copy of the output queue
     - ``make spare-four-state``
     - ``UNKNOWN rd_db_valid``
   * - every LVT and RVT cell of the routed DEF changed to its SLVT twin
     - ``make spare-check-targets``
     - ``TARGETS FAIL (slvt_share``
   * - the first SRAM of the placed DEF turned to S
     - ``make spare-check-floorplan``
     - ``... is S, not R0 (N) or MY (FN)``
   * - a functional flop of the placed DEF taken off chain 0
     - ``make spare-check-floorplan``
     - ``MISS 1 scan flops are on no chain``
   * - a VDD strap on M9 run through the keep-out of the routed DEF
     - ``make spare-check-floorplan-routed``
     - ``MISS supply wire on M9 in the keep-out``
   * - the routed DEF's die widened to 230 x 134.72 um
     - ``make spare-check-floorplan-routed``
     - ``MISS die 230 x 134.72 um does not fit the slot``
   * - a VDD shape on M9 in the keep-out of the hand-off LEF
     - ``make spare-handoff`` (view check)
     - ``MISS LEF: VDD has a shape on M9 in the keep-out``
   * - the record's ``record_valid`` flop clocked straight from ``clk``
     - ``make spare-clock-gating``
     - ``GATING FAIL (u_mbist.record_*)``
   * - the output of a spare NAND2 of group s05_1 joined to a functional net
       of the routed DEF
     - ``make spare-check-spares-routed``
     - ``MISS spare_s05_1: output Y of spare_s05_1_nand2_0 drives net ...``
   * - group a3 of the routed DEF moved off its place
     - ``make spare-check-spares-routed``
     - ``MISS spare_a3: spare_a3_tiehi is at ...``

The spare check carries all four of its bad cases in ``make
spare-check-spares`` (the two above, a group without its XNOR2 and a band
column without groups). The dry run's targets carry theirs: a copy with one
fill cell moved must fail the frozen base layers (``make
spare-dry-run-moved-cell``), and the window listing must refuse a DEF cut
before its nets end (``make spare-dry-run-windows``).

The grade's IR map reads its own sign-off run folder, which holds no report
while sign-off plants faults, so it has no fault item. ``make ir-map`` and its
variants first refuse a run folder whose report has no drop figures. The hit
latency test carries its bad case in its target too.

The cut chain is found by the trace before any flush is simulated, so the
flush itself is seen to fail only on the three cases of its target. The
dropped reset is found by the RTL run, and no fault reaches the four-state run
on the netlist.

Checks seen to fail
-------------------

Each of these faults, put into a copy of the RTL, made the named runs fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - recount tie goes to the higher INTID
     - ``random``, ``commands``: virtual interrupt and memory mismatches
   * - AXI read not held behind a write to the same line
     - ``misses``, ``random``: monitor, memory mismatch
   * - ring hop count decreased by two
     - ``smoke``: ring byte check
   * - AXI drain ended at once
     - ``reset_core``: monitor (W dropped, AW and W counts, strobes)
   * - BIST started without writing back dirty lines
     - ``bist``: memory at reopen
   * - SYNC answered without waiting for write-backs
     - ``smoke``, ``random``: memory after SYNC, timeouts
   * - recount answered before its result left the port
     - ``commands``: result after the response
   * - held doorbell overwritten while the port stalls
     - ``commands``: doorbells missing at the SYNC response
   * - a fill of one line in one slot leaves its summary bits clear
     - ``recount``: line-by-line results
   * - reset synchronizer output held in reset when ``test_mode`` is high
     - ``reset_core``: ports never reopen
   * - AXI master ignores the power-on reset (``por_sync_n`` tied high)
     - ``smoke`` with a random start state: the power-on reset check, at the
       third edge
   * - page slot victim taken as the most recently used candidate
     - ``models``: PAGE_SLOT_LRU, write-back of a touched page
   * - configuration arrays given to the recount after 6 refusals instead
       of 8 (``refused_recount >= 4'd5``)
     - ``resident``: 742 presentations in 866 cycles (0.857 a cycle)
   * - configuration arrays given to the recount after 9 refusals
       (``refused_recount >= 4'd8``)
     - ``resident``: walk of 1,313 cycles against the bound of 1,192
   * - SCHEDULE that leaves the check bits of its page (no
       ``check_clear_valid`` for SCHEDULE)
     - ``models``: SCHEDULE_BEHIND_CHECKS, doorbell for the resident vPE
       249 cycles after the response
   * - BIST failing map that keeps only the last cycle's compare results
       (``fail_map <= bist_fail``)
     - ``bist``: done and pass (0x6) with each of the four stuck bits
   * - failing map rotated by one bit in ``BIST_STATUS``
     - ``bist``: the neighbouring macro's bit, 0x0100_0002 for pending
       bank 2
   * - case item ``2'd1`` of the AXI read arbiter matched as ``2'd0``, so
       a configuration read is followed by the order after reset
     - ``models``: READ_ROUND_ROBIN, vPE entry, configuration line, pending
       line after the configuration read, at all three release cycles
   * - ``last_grant`` of the AXI read arbiter loaded in every cycle
     - ``models``: READ_ROUND_ROBIN, a different wrong order at each of the
       three release cycles

The power-on reset check was run on that copy with a random start state
(``+verilator+rand+reset+2``) and seeds 1 to 6. Seeds 1, 3 and 6 failed at
cycle 3 with AWVALID, WVALID or ARVALID high. Seeds 2, 4 and 5 stopped at time
zero on an assertion in the ingress queue, before any check ran, as the
committed RTL does with those seeds. With an all-ones start state the copy
passes, because that state is the hold mode of the master. The committed RTL
passes with seeds 1, 3, 6, 8 and 9 and with all-ones.

Each of these faults, put into a copy of the patched RTL of release 1.1,
made the ``bist`` run fail, built as sign-off builds it and with the
simulator. The first is kept as ``tests/cases/eco/capture_overwrite.patch``,
which applies to ``build/eco`` after the patches in ``eco/``. Before it runs
sign-off on the patched copy, ``make eco-bench`` runs the ``bist`` run on that
fault in the simulator and stops unless the bench prints the line below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First line printed
   * - first failure overwritten by every later failure
     - ``BIST_FAIL 800093ff while BIST runs, expected 0 or 800091ff``
       (element 3 of pending bank 2 over element 1)
   * - failing address taken one pipeline stage early
     - ``BIST_FAIL 8000256c while BIST runs, expected 0 or 8000256b``, in
       the element 5 case alone
   * - ``BIST_FAIL`` kept through a core reset
     - ``BIST_FAIL 80006cf0 after a core reset, expected 0``
   * - several computed with ``bist_fail - 11'd2``
     - ``BIST_FAIL 80010100 while BIST runs, expected 0 or 80000100``
   * - highest failing macro taken instead of the lowest
     - ``BIST_FAIL 80017a37 while BIST runs, expected 0 or 80015a37``
   * - a start while busy that reaches the march and clears the capture
     - ``BIST_FAIL 8000635a while BIST runs, expected 0 or 8000615a``

Each line follows ``ERROR at cycle N:``, where N differs between the two
simulators (15,228 in the bench build of sign-off and 14,988 in the simulator
for the first fault). A capture cleared by every start is alike at the
ports, because the register file passes a start on only while BIST is idle,
and the ``bist`` run passes with it.

The sign-off mutant check catches 26 of the 30 mutants drawn over all
modules, and 17 of the 20 in control logic, where one more was proved
equivalent, so both bars are met. The ``resident`` run catches the starvation
count mutant (``refused_recount >= 4'd7`` with bit 1 inverted, so the recount
wins after 6 refusals), by the presentations during the walk under the
resident stream. The ``models`` run catches the recount starvation mutant
(``!recount_grant`` inverted), which stalls RECOUNT_UNDER_STREAM past its
bound, and a held doorbell overwritten at the doorbell port. It also catches
both mutants of the AXI read arbiter, case item ``2'd1`` of ``rdq_grant``
matched as ``2'd0`` and ``last_grant`` loaded in every cycle, by the AR order
of READ_ROUND_ROBIN at every release cycle.

On the patched copy of release 1.1 the runs cover 98.6% of the lines and
98.2% of the branches, and the mutant check catches 27 of the 30 mutants over
all modules and 17 of the 20 in control logic, where one more was proved
equivalent. One mutant falls in the new capture, its condition stuck at 1 so
that every failure overwrites it, and the ``bist`` run catches it. The six
survivors are those of the table below but the BIST flush count, which is not
drawn there. The register file's branch for addresses above 0x0C is never
reached, because the ring interface answers such requests with status 3
before they cross.

The survivors and why no port test answers them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - doorbell check hold on the wrong slots while a check bit is written
       (``check_hold``)
     - For the one cycle between a pending write and its check bit, the hold
       moves from the written slot to every other slot. The confirm step of
       the slot allocation reads the holds a cycle after the pick, when the
       new check bit already holds the slot, so the slot is never given away.
       The other slots are held one cycle too long, which only delays an
       allocation.
   * - vPE fill lane index bit 8 (``fill_lane``)
     - The index becomes 256 plus 64 times the lane, outside the 256-bit
       beat. The simulator reduces a part-select index to the width of the
       vector, so it reads the same lane as the design. The mutant is alike
       in simulation, and no stimulus can tell it apart.
   * - BIST flush count (``pair && !second_op`` stuck at 0 for
       ``flush_count``)
     - The flush count is loaded only when the march ends, in its last
       element (r0), which has no read-write pairs. The condition is already
       false there, so the mutant is equivalent, though the proof did not
       finish in its minute.
   * - clock of the summary register of page slot 3 inverted at its clock
       gate (``g_summary[3].u_gate``)
     - The register then loads at the falling edge with the value that the
       design loads at the next rising edge, because its enable and data all
       come from flops. Its one reader is the recount's copy of the summary,
       loaded while the recount holds the slot. No write or allocation clear
       of a slot's summary falls in such a cycle, and a core reset clears the
       copy at the same edge. A command waits for the read-modify-write queue
       to drain, events of its vPE wait for the recount result, the
       recount's own clear is written two cycles after the hold ends, and a
       held slot is not allocated. A fill during the walk changes only the
       bits of a line that the recount's copy of the present bits still
       shows as missing, and the walk treats such words alike whatever their
       summary. The mutant is equivalent for every stimulus that the
       interface allows. With it on every slot, all runs give the same port
       values in every cycle as the design, in both simulators.
   * - page slot victim taken in the idle state instead of the pick state
       (``alloc_state == AL_PICK``), control draw
     - The victim is then one cycle older, and differs only when a page is
       touched in the cycle the allocation starts. The specification keeps
       LRU bits but does not fix the LRU order to the cycle. PAGE_SLOT_LRU
       passes with this mutant, because its pages are touched long before.
   * - ring write crossing kept at a ring reset (``cross_write``), core side
       mark on a request left from before a core reset (``stale``), control
       draw
     - The specification allows a write in flight at a ring reset to take
       effect, and the ring side drops the stale read as well.

In release 3.2 the page lookup of stage 2 reads the summary too, so the
inverted clock of slot 3's summary register changes one more thing: a
resident clear looked up in the cycle whose falling edge writes an emptied
word reads the bit already clear and takes no read-modify-write, where the
design takes one that changes nothing. The pages stay the same, and only
the use of one bank cycle differs, which no requirement fixes to the cycle.
The survivors of release 3.2's draw (run s32-01-signoff) are this one, the
doorbell check hold, the vPE fill lane, and in control the page slot victim
and the ring write crossing, all in the table above; no survivor lies in the
patched logic.

Release 3.3's draw (run s33-01-signoff) has the same five survivors. In the
first sign-off of its layout a sixth survived, in the merge compare of the
read-modify-write queue: bit 0 of one place's word inverted, so that a clear
merged into a queued clear of the neighbouring word. The ``resident`` run
sent its pending-word clears to one word of each vPE only, so no such place
was ever queued. Its clears to two neighbouring words (section Release 3.3)
were added for it and catch it in both simulators.

Release 2.0
-----------

Release 2.0 runs the same testbench, from the patched copy in ``build/1g``,
on its own RTL copy (release 1.1's patches and the record gate), with
``+period_ns=1.0``. Sign-off's runs cover 98.6% of the lines and 97.9% of the
branches, and the mutant check catches 27 of 30 over all modules and 18 of 20
in control logic (run signoff-08). The survivors are those of release 1.1's
copy in the table above; none lies in the record or its gate. The bench's
latency and throughput figures are counted in cycles and read as at
800 MHz: 5 cycles of hit latency, 1.0 resident events, 0.5 bank events and
1.0 recount words a cycle.

``make hit-latency`` (``tests/hit_latency/hit_latency_tb.sv``) is a test of
its own beside the locked bench, which cannot change. It holds doorbell
checks pending behind a recount walk and sends resident probes after the
check has been refused 0 to 8 cycles in a row, watches the configuration
arrays' arbitration inside the block (``u_cfg.event_req``, ``event_grant``,
``override``, ``check_req``, ``check_grant``), and fails if no probe slipped to
a check, if a slipped probe is not exactly one cycle later than the others,
or if any probe exceeds 7 cycles. It must first fail on a copy of the event
pipeline with two more register stages on the virtual interrupt. On release
2.0's copy it reads:

.. code-block:: text

   doorbell check won 48 cycles under the starvation rule in the rounds
   hit probes 55, slipped 6, latency unslipped 5, slipped 6, limit 7
   HIT LATENCY PASS

It does not cover a fill return in the slipping cycle, nor latencies under a
resident stream, where credits and the recount's turn-back lengthen the wait
as the bench's resident run shows.

Release 3.2
-----------

Release 3.2's testbench is the copy that make builds in ``build/fix/tb``,
with ``release-3.2/tests_tb.patch`` applied after release 1.1's patch. The
patch adds one directed test for each fault that release 3.2 mends, and it
widens two figures of the ``resident`` run:

- ``resident_events_per_cycle`` is the lowest of three streams, each started
  after a SYNC: 600 resident sets, and 600 resident clears to words holding no
  pending bit over one pending bank and over all four.
- ``hit_latency_cycles`` also counts clear probes, one of them a clear of a
  resident vPE whose pending line has not been read.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test
     - Drives and checks
     - On release 3.1's RTL
   * - ``recount_full_queue``
     - ``rd_virq_ready`` low for 300 and then 600 cycles while a SCHEDULE's
       recount result and 40 resident sets meet a full queue; every virtual
       interrupt presented once, in order for each vPE
     - INTID 8815 presented where 8831 was due
   * - ``inv_vpe_copies``
     - doorbell INTID and pending table base changed after a SYNC, then
       INV_VPE; every later doorbell carries the new INTID, no access touches
       the old page, and memory at the new base matches the model
     - doorbell with INTID 10769, where the entry holds 15138
   * - ``clear_bank_rate``
     - 1,200 resident clears to each pending bank in turn, then over all
       four; accepted and presented at 1.000 a cycle
     - 0.558 a cycle to bank 0
   * - ``clear_latency``
     - eight resident clears whose pending lines are not cached and eight to
       the same words again, with memory reads of 2 to 30 cycles; each within
       7 cycles, then a RECOUNT that finds the one surviving ID
     - 46 cycles
   * - ``recount_doorbell_wait``
     - ``rd_db_ready`` low with a doorbell waiting, then RECOUNT of a
       non-resident vPE; no response before the doorbell is transferred
     - answered with status 2 while the doorbell waited
   * - ``reset_ports``
     - ``rst_n`` falling at six points of the period with an event and a
       command beat valid at every edge; both readies low at the second edge
       and after
     - ``its_evt_ready`` high at the second edge

Sign-off's bench takes at most 12 runs, and the bench has 12 already, so the
six tests run in ``make fix-before-after`` instead, in the landing checks and
in ``make signoff``. It runs each on release 3.1's RTL, where it must fail,
and on release 3.2's, where it must pass, and the ``resident`` run on both:
on release 3.1's RTL it reads 0.565 events a cycle and 45 cycles of hit
latency, on release 3.2's 1.000 and 5. ``make fix-throughput`` holds the bank
and resident runs to their rates at 16, 32 and 48 queue entries, and
``make fix-hit-latency`` runs the hit latency test with its bad case written
against the mended event pipeline.

Release 3.3
-----------

Release 3.3's testbench is the copy that make builds in ``build/clear/tb``,
with ``release-3.3/tests_tb.patch`` applied after release 3.2's patches. The
patch adds the test ``clear_pending_bank_rate`` and gives the ``resident``
run a fourth stream, so that ``resident_events_per_cycle`` is the lowest of
resident sets, clears to words without pending bits over one bank and over
four, and the stream below.

The test makes four non-resident vPEs whose pages hold every ID pending, with
every ID of one word w enabled at priority 0 and no other ID at priority 0.
A SCHEDULE of each presents one ID, a clear to each word of w's line and a
SYNC leave the lines cached, and the bank is ``seed % 4``. It then drives:

- 2,200 resident clears, one a cycle, each to a random one of the four vPEs
  and a random bit from 0 to 62 of w, so bit 63 keeps every word pending and
  every clear needs a read-modify-write on one bank. Accepted and presented
  rates over 2,000 cycles from 50 cycles after the first acceptance must be
  1.000. A RECOUNT of each vPE follows the last clear with no SYNC between,
  and a chain of RECOUNTs must step through the bits left in w, lowest
  first. Memory after a SYNC must match the model.
- The word filled again by non-resident sets, and each of bits 1 to 62 of
  each vPE cleared exactly once in random order, with the same checks. The
  random stream clears most bits many times, which can hide a lost clear.
- 400 groups of three non-resident events to w: a clear of one bit, then a
  set and a clear of another in either order. Memory must match the model,
  and no SCHEDULE may present an ID whose last event was a clear.

After its figure the ``resident`` run sends 252 more clears, one a cycle,
from the same four vPEs to the two other words of the cached line, which lie
in neighbouring banks. Each vPE's clears alternate between the two words, one
takes the even bits and the other the odd bits, each once, and bit 63 stays
pending. Memory after a SYNC must match the model, so a clear merged into the
place of the other word fails the run. This part is not in the figure.

On release 3.2's RTL it fails with 0.558 events a cycle (bank 1, seed 1) and
0.557 to 0.562 on seeds 1 to 12, and the ``resident`` figure reads 0.565.
On release 3.3's RTL both pass, at 1.000. The test does not fit in sign-off's
bench of 12 runs, so ``make clear-before-after`` runs it and the ``resident``
run on both RTLs, in the landing checks and in ``make signoff``. Sign-off sees
the stream through the ``resident`` figure.

The rate holds while the clears fall on at most four words of one bank at a
time, by the credit rule (section Pending read-modify-write of the
specification). A copy of the test with more vPEs, seed 1, read:

.. list-table::
   :header-rows: 1

   * - vPEs, one word each, one bank
     - Accepted / presented a cycle
   * - 4
     - 1.000 / 1.000
   * - 5
     - 1.000 / 1.000
   * - 6
     - 0.985 / 0.981
   * - 8
     - 0.906 / 0.902

Release 3.4
-----------

Release 3.4's testbench is the copy that make builds in ``build/banks/tb``,
with ``release-3.4/tests_tb.patch`` applied after release 3.3's patches. The
patch adds five tests and gives the ``resident`` run two more streams, each
of 2,200 resident clears from four vPEs whose pages hold every ID: one to
random words of eight of their lines, so that ``resident_events_per_cycle``
also covers the banks in random order, and one to random words of pending
bank ``seed % 4`` (bank 1 in sign-off's run), the stream of
``clear_one_bank_words``. The figure is the lowest rate of all the run's
streams, while the run fails only when a stream other than the one-bank
stream falls below 0.9995, since the mutant check needs every run to pass
without a mutant. The two parts are placed so that the random stream of the
rest of the run stays as it was.

Every test drives one event a cycle, 2,200 in all, and counts the accepted
rate, and for resident streams the presented rate too, over 2,000 cycles
from 50 cycles after the first acceptance. Each expects 1.000, the
requirements' rate, and passes at 0.9995 and above. The pages hold every ID
in memory, the vPE entries, configuration lines and pending lines are cached
before the stream, and a SCHEDULE of each resident vPE has presented one ID.
Each stream ends with clears of 16 closing IDs of each vPE (8 in the eight-vPE
test), in random order. These are the only IDs at priority 0 and lie in the
first words that a recount walks. A RECOUNT or SCHEDULE of each vPE follows
with no SYNC between, the vPE of the last event first, so a clear lost or
still queued when the recount walks is presented and fails the test. Memory
after a SYNC must match the model.

.. list-table::
   :header-rows: 1

   * - Test
     - Stream
   * - ``clear_random_banks``
     - resident clears from four vPEs to random words of their pages, every
       bank in random order, bit 63 of each word left pending
   * - ``event_random_banks``
     - non-resident sets and clears from four vPEs to random words, then a
       second stream whose sets each take a bit that is clear
   * - ``event_two_banks``
     - as ``event_random_banks``, with the words of two banks (``seed % 4``
       and one other) in random order
   * - ``clear_eight_vpes_one_word``
     - resident clears from eight vPEs, all page slots, to one word index w,
       followed by release 3.3's recount and memory checks
   * - ``clear_one_bank_words``
     - as ``clear_random_banks``, with the 32 words of bank ``seed % 4``

``make banks-before-after`` runs the five tests and the ``resident`` run on
release 3.3's RTL and on release 3.4's, with release 3.4's testbench, in the
landing checks and in ``make signoff``. Seed 1 is the make target's, and
seeds 2 to 4 come from runs of the same copies outside make (run s34-01):

.. list-table::
   :header-rows: 1

   * - Test, accepted a cycle
     - Release 3.3, seeds 1 / 2 / 3 / 4
     - Release 3.4, seeds 1 / 2 / 3 / 4
   * - ``clear_random_banks``
     - 0.803 / 0.805 / 0.804 / 0.810
     - 1.000 on each
   * - ``event_random_banks``
     - 0.807 / 0.805 / 0.805 / 0.803
     - 1.000 on each
   * - ``clear_eight_vpes_one_word``
     - 0.901 / 0.896 / 0.914 / 0.917
     - 1.000 on each
   * - ``event_two_banks``
     - 0.669 / 0.674 / 0.672 / 0.655
     - 0.964 / 0.972 / 0.961 / 0.975
   * - ``clear_one_bank_words``
     - 0.518 / 0.517 / 0.521 / 0.515
     - 0.559 / 0.560 / 0.557 / 0.546
   * - ``resident`` figure, all streams / without the one-bank stream
     - 0.521 / 0.833
     - 0.554 / 1.000

The first three tests fail on release 3.3's RTL and pass on release 3.4's.
``event_two_banks`` and ``clear_one_bank_words`` fail on both. They stand as
listed misses of the requirement, and ``make banks-before-after`` requires
them to fail and prints their figures. The tests run outside sign-off's
bench, which takes 12 runs and has 12, so sign-off sees the new streams only
through the ``resident`` figure. That figure takes the one-bank stream, so
sign-off's goal of one resident event a cycle fails on release 3.4 (0.559
under sign-off's bench simulator, run s34-01-signoff-2) and stands on the
pending list. The ``resident`` figure in the table above is from ``make
banks-before-after`` (run s34-01-checks-2), whose simulator gives 0.554 for
the same seed.

Sign-off's bench gained two things as well. The ``resident`` run fails when
any of its streams but the one-bank stream falls below 0.9995, so a stream
that slows is a failing run and not only a figure. The ``bank`` run, after its
figure and with the random state put back, adds three parts, each ending in
a memory compare:

- 2,200 back-to-back non-resident sets to one word of each bank in turn,
  which must be accepted at one a cycle through the same-word bypass.
- For n from 0 to 30, n sets to distinct words of bank 0 and then sets to
  words 3 and 1 of one line back to back, so the second set waits in every
  place from 0 to 14 while bank 3 writes its line.
- Two new vPEs take one page slot in turn, the other seven pages touched so
  that the slot's vPE is the least recently used, and the line refilled from
  memory; then n sets to bank 0, n from 0 to 30, go ahead of a set to a
  word of bank 1 that the slot's previous vPE last wrote.

The ``bank`` run grew from 6,296 to 29,569 cycles, and the twelve runs under
sign-off's bench simulator from 7.4 to 9.7 seconds in all.

Two planted faults on release 3.3's RTL, outside the project, showed what the
tests catch. Merged clears dropped were caught by every new test and by
``resident``. Commands that no longer wait for the queue, with the queue
slowed to one issue in eight cycles, were caught by ``clear_random_banks``,
``event_random_banks``, ``event_two_banks`` and ``clear_one_bank_words`` and
by ``clear_eight_vpes_one_word`` in three of six seeds. The missing wait
alone is caught by none of them, nor by release 3.3's
``clear_pending_bank_rate``, since the queue drains before a recount reaches
the words concerned.

The first sign-off of release 3.4's layout left four mutants alive in the
new queue logic, each at one place of the pool. Mutant 22 compared place 10
with bank 3's write stage, so that an operation on bank 1 took a bypass
grant while bank 3 wrote the same line, and wrote a stale word. Mutant 26
kept place 1 from the same-word bypass on bank 2, which costs a cycle.
Mutant 105 inverted place 9's set test, so that clears practically never
merged. Mutant 109 held bank 1's write stage on for place 5, which writes a
stale word only when the word was refilled since bank 1 last wrote it. The
bench's streams kept the pool short, so the high places were never used, and
no run failed on a rate. With the parts above, the ``bank`` run fails on
mutants 22, 26 and 109 and the ``resident`` run on 105, in both simulators
and in sign-off's mutant check. Copies of mutants 22 and 109 at every place
fail the ``bank`` run for places 0 to 14; place 15 is never reached, since
the issue credits keep it free while bank 0 frees a place every other
cycle. The one-word streams use places 0 and 1 only.
Release 3.4's draw (run s34-01-signoff) then left three survivors, the
vPE fill lane, slot 3's summary clock and the ring write crossing, all of
them kinds in the table above.


Dry run of a metal-only change
------------------------------

Before release 3.1 is released, one metal-only change is tried on a scratch
copy of its routed layout and not released (``make spare-dry-run``, run
s31-dry-run). The stage chooses a net with slack to spare beside a spare
group, opens a scratch session from the routed DEF, holds every other net in
the region of the edit as special wiring, cuts the group's two inverters from
their tie, splits the net through them and routes the changed nets alone.
Their wiring is spliced into a copy of the routed DEF, the database and DEF
are written before any extraction, and the GDS is streamed again. The stage
itself fails if any cell moved, appeared or went, byte for byte in the
COMPONENTS section, or if a changed net's wiring leaves the region.

Checks run on the dry run:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Seen to fail on
   * - sign-off's frozen (base layers, pins, outline, V3 to M9), equivalence
       against release 3.1's synthesized netlist, timing, routing,
       electrical, DRC and LVS
     - ``make spare-dry-run-signoff``
     - the frozen base layers: a copy with one fill cell moved two sites
       (``make spare-dry-run-moved-cell``)
   * - every DRC window that holds a changed shape judged clean by some draw
     - ``make spare-dry-run-windows``
     - a DEF cut before its nets end; the first draw alone, which left the
       edited window out

In run s31-dry-run all passed: no cell added, removed, resized or moved, four
nets rerouted, 143 changed shapes on M1 to M3, V1 and V2, all in one window,
which the draw of seed 1 judged clean. Sign-off's slack was that of release
3.1 (+58.9 ps setup at SS, +9.3 ps hold at FF).

Not covered by the dry run: a change that uses a spare flop, with its clock,
chain, scan enable and reset, and a change long enough to leave the region of
the held nets.

Not checked
-----------

- The exact cycle at which a command takes effect, and so a doorbell rung
  between that cycle and the response.
- The depth of the output queues. A doorbell presented while the doorbell port
  was busy is judged from the last moment the port was empty.
- STATUS during traffic, and the recount and check bits of STATUS beyond the
  idle value.
- SRAM faults other than stuck bits, such as coupling faults, and more than
  two failing macros in one BIST.
- The cycle of the capture against the failing map, which no port shows.
  Both are read at quiet points, and ``BIST_FAIL`` only as zero or the final
  value while the march runs. No read is aimed at the cycle of the capture.
- A start written while BIST runs but before its capture. There a march
  started again would leave the same values.
- A drain that ends on its 1,024-cycle limit, in the testbench runs. The
  four-state check covers it with one write outstanding.
- ``rst_por_n`` after power-up, which the specification allows only with the
  mesh stop in reset.
- A reset pulse shorter than a clock period.
- Ring accesses crossing at a reset at every offset, and the bound on status 4
  after a reset.
- What the neighbours see during shift.
- That hits behind a waiting event stop after 15 younger events.
- That a vPE gets exactly one doorbell for a burst of sets, and that no page
  is written back before its vPE's doorbell (EVICT_WITH_CHECKS). The model
  allows a doorbell while the condition holds, and the order of a doorbell
  and a write-back is not visible as a rule at the ports.
- The starvation limits of fill writes and doorbell checks at the
  configuration arrays. Only the recount's limit is measured, against a
  stream of resident events.
- The scan ports, held at zero. ``test_mode`` is raised only around one reset
  in ``reset_core``.
- Release 1.2's shift mode in the flow's own mode check: the timer leaves the
  registers behind clock gates with a held test enable untimed there, so only
  sign-off times them in shift mode.
- Leakage at SS and FF of the SRAMs, which have a typical view only; the
  leakage script gives them their typical figure at every corner.
