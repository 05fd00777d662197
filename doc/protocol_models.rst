Protocol models
===============

The pending cache, the vPE cache and the AXI master keep state that also lives in memory, and
they replay events that miss. We model-checked that protocol with two small Murphi models.
The message model (``model/messages.m``) holds
the ingress queue, the caches, the doorbell checks, the commands and the AXI master as atomic
steps. The pipeline model (``model/pending_rmw.m``) holds the pending banks cycle by cycle,
with their read-modify-write, bypass, fills, summary, check bits and the recount walk.

Both run under rumur (the Debian package) with ``make model``, outside CI. Every run must
end with no error, every cover hit and every state explored inside five minutes.
``make model-bad`` builds each seeded fault into its model and requires the property named
for that fault to fail. Build output goes to ``build/model/``.

Message model
-------------

An event is accepted into the ingress queue, issues, and dispatches later, so that a younger
event can sit in the pipeline behind an older one. At dispatch it looks up its vPE entry and
its pending page. A miss requests a fill and parks the event, and the fill wakes it. An event
that can get neither a slot nor a read ID replays (it returns to the queue). A resident set is
forwarded. Every clear merges into the pending page, and a resident clear is also forwarded.
A non-resident set merges and, if the bit is newly set, sets the word's check bit.

Commands share the queue order with events. A command takes effect at the head of the queue,
and younger events wait for it. SCHEDULE and DESCHEDULE write the vPE entry through to memory.
SCHEDULE, and RECOUNT of a resident vPE, clear the page's check bits and start a recount,
which fetches the page, picks the best enabled pending ID, presents it and clears its pending
bit. Younger events of other vPEs issue while the recount runs, and those of the recounted vPE
wait until its result is presented. SYNC waits until no check bit is set.

A doorbell check starts on a set check bit, reads the word, the configuration and the vPE
entry, and finishes later by queuing a doorbell or dropping it. Its check bit stays set until
it finishes, and a merge into its word cancels it.

The AXI master sends a read as soon as no write to its address is queued or waiting for B.
Writes go out as AW, then W, then B. The memory answers reads in any order and at any time,
takes a write with its W beat, and returns B in order, so a read can pass an older write to
the same address. A core reset drops the core state and held reads, sends the W beats owed,
and drops R and B until the master is empty before the core restarts. A BIST start closes the
ports, waits for the queue and the recount to empty, drains the check bits, writes back the
dirty lines, waits for the master to go idle, and then clears every cache.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Size
     - Why requests collide
   * - vPEs
     - 2
     - the two pages and the two vPE entries compete
   * - page slots, lines per page
     - 1, 1
     - every page switch evicts, so write-backs meet fills of the same line
   * - vPE cache entries
     - 1
     - a write-through of one entry meets an eviction and refetch
   * - IDs
     - 3
     - IDs 0 and 1 share a word (1 disabled), ID 2 is in the other word and wins the recount
   * - ingress queue, pipeline
     - 2, 2
     - a younger event of the same vPE sits in the pipeline behind a miss
   * - AXI read IDs, write buffer
     - 2, 2
     - two fills, or a write-back and a write-through, are outstanding at once
   * - requests per run
     - 4, or 3 with reset and BIST
     - enough for every counterexample below

The two vPEs are a scalarset, so symmetric states are stored once. The configuration is
fixed. The model runs twice: ``messages`` with four requests, and ``messages_modes`` with
three requests, one core reset, one BIST start and a ``rd_`` port that may stall at any time.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Property
     - Kind
     - What it checks
   * - no pending bit lost or resurrected
     - invariant
     - data, the newest copy of each pending line (slot, write buffer or memory) equals the
       reference
   * - residency in the vPE entry follows the commands
     - invariant
     - data, the cached entry and the newest copy outside it agree with the commands
   * - memory equals the reference when quiescent
     - invariant
     - data, with nothing dirty or in flight
   * - no doorbell lost
     - invariant
     - data, once quiescent every doorbell owed has rung or was made stale
   * - one slot per page, one fill per line
     - invariant
     - ownership
   * - slot evicted between lookup and dispatch, pending fill for a slot that was reallocated
     - assertion
     - ownership
   * - R, W and B that match no outstanding transaction
     - assertion
     - a message that the AXI master does not expect
   * - event retired ahead of an older event of its vPE, or of an older command
     - assertion
     - order
   * - stale doorbell
     - assertion
     - order, the vPE is non-resident and an enabled bit of the word is pending when it rings
   * - SYNC answered with a doorbell check in flight
     - assertion
     - order
   * - recount presents an ID that was cleared, or not the best one
     - assertion
     - order and data
   * - quiescence stays reachable
     - liveness
     - deadlock, the block can drain from every state
   * - 12 covers, among them a younger event sent back, a read held behind a write, a check
       cancelled by a merge, an event waiting for the recount of its vPE, SYNC waiting for a
       check bit, reset with a W beat owed, BIST with check bits set and a doorbell waiting on
       a stalled port
     - cover
     - the windows above are reached

Left out
~~~~~~~~

- The configuration cache and INV_CONFIG. A configuration miss parks and replays exactly as a
  vPE miss does, and the enables never change, so the vPE miss stands for both.
- INV_VPE, which drops a clean entry exactly as an eviction does.
- A second page slot. With two vPEs it never evicts, and a third vPE was too large. Slot
  ownership is checked at each fill and dispatch instead.
- The word-level walk, the summary and bank timing, which are in the pipeline model.
- Responses on ``its_rsp`` and their stalls, the register ring, LRU, and the contents of the
  vPE entry other than residency.

Pending read-modify-write model
-------------------------------

One rule is one clock cycle. An operation granted a bank reads it at the end of that cycle,
and in the next cycle (stage 2) merges the SRAM output or the bypass register and writes the
bank. Each bank has its own stage 2 and bypass register. The bypass register holds the word
that its bank wrote in the previous cycle, and is valid for that one cycle. The summary bit of
a word is written with the word. A fill writes a whole line, one word per bank, in one cycle,
and sets the summary of its words from the data.

Events reach the banks through the read-modify-write queue, a pool of places. Each place holds
the set bit, the word, a mask of IDs and the places that arrived before it, which give the
places their age order (``queue_older``). A new place takes the lowest place that was free at
the start of the cycle, so place numbers do not follow age. Each bank takes its oldest place,
and both banks may grant in the same cycle. A granted place reads its bank, or, when the stage
2 of its bank writes its word in that cycle, it needs no read and takes the bypass. A merged
place writes its whole mask in one read-modify-write.

A clear merges its bit into every queued clear of the same word, provided no set of that word
is queued. When one of those places is granted in the same cycle, the bit also goes into the
mask that the stage 2 of its bank takes. Every other event takes a new place. Places of one
word share a bank and therefore leave in arrival order, while a younger place of one bank can
leave ahead of an older place of the other.

Arbitration on each bank goes fills, then the recount, then the oldest place of the bank, then
check reads. A fill or a recount read waits for a bank that stage 2 writes. A waiting fill
blocks new grants on every bank, and a waiting recount read or recount clear blocks them on
its own bank only. The recount walks the page with the skip-or-enter rule, counts a line that
is not present as non-empty and waits for its fill, keeps a running best, presents it at the
end of the walk, and then clears its pending bit with a read-modify-write. A check read stands
for the doorbell check and clears the check bit of its word in stage 2.

The recount starts when its command reaches the head of the ingress order, and the command
waits until no place is queued and stage 2 writes nothing (``rmw_idle``). Younger events
wait behind the command.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Item
     - Size
     - Why requests collide
   * - banks
     - 2
     - events on the same and on different words of one bank, and both banks granting in one
       cycle
   * - recounted page
     - 2 lines of 2 words
     - one line can be absent while the walk is on the other
   * - other page
     - 2 words, one per bank
     - non-resident sets and clears beside the walk, with check bits
   * - IDs per word
     - 2
     - two bits of one word merged in one place, or in consecutive cycles
   * - queue places
     - 2
     - a clear arrives while a set of its word is queued and the clear queued ahead of that
       set is granted, a younger place holds the lower place number, and each bank holds a
       place
   * - events per run
     - 3
     - a clear, a set and a clear of one word, or back-to-back pairs on one bank
   * - start states
     - 64
     - each recounted word full or empty, each line present or absent

An event arrives in any cycle in which it merges or in which a place was free at the start of
the cycle. As in the design, a place granted in a cycle is free only in the next. The issue
credits of the design are stricter, because they keep a place for every event in stages 1 to
3, so the model sees every arrival order that the queue can.

The model runs twice. In ``pending_rmw`` the recount starts at once. The recounted page gets
no events during the walk, because events of the recounted vPE wait for the result, and after
it only clears reach it, since a resident set is forwarded. Its words start full or empty in
every combination. Fills arrive at any cycle. In ``pending_rmw_drain`` the events go to the
recounted page, sets and clears alike because its vPE is not yet resident, and all of them
come before the command. The walk then runs with no events beside it.

Reference
~~~~~~~~~

The reference word applies every event when it arrives, in arrival order, and the recount's
clear when it is written. A word whose operations are still queued differs from the
reference, so the data check replays them. In every cycle, each present word, and each bypass
register, with the stage-2 operation and then the queued places of that word applied in age
order, must equal the reference. Once nothing of a word is queued, this reduces to the bank
word itself. The summary is compared with the reference only for such a word.

Check bits are different. A check read can take the bank while an older set of its word is
still queued, and the design then sets the check bit again when that set is written. A
check bit worked out in arrival order would be cleared by the check read and never set
again, so the reference check bit is updated at each write from the bank word ahead of it.
The data check holds that word to the reference.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Property
     - What it checks
   * - banks hold the reference words
     - no update lost or reordered, every present word with its queued operations replayed
       equals the reference at every cycle
   * - bypass register holds the reference word
     - the bypass agrees with the reference in the same way
   * - summary is word non-zero or line not present
     - the summary rule, for words with nothing queued
   * - check bits follow the reference
     - newly set and emptied words
   * - clean lines equal memory
     - the dirty bits
   * - recount presents an ID cleared before it
     - order, no clear older than the command is still queued when the walk reads its word
   * - recount result is not the best enabled pending ID, recount ends with an enabled ID
       pending
     - the recount result is the highest-priority enabled pending ID, lowest INTID on ties
   * - one queued clear per word that gets only clears
     - a word that has had no set holds at most one place, so a stream of clears over four
       words of a bank never holds more than four places
   * - bank read and written in one cycle
     - the single port of each bank
   * - a bank with a place grants unless a fill, the recount or a write holds it
     - rate, each bank is served on its own, and nothing of the other bank holds it
   * - recount refused a bank at most three cycles running, fill waits at most one cycle, event
       waits at most eight cycles
     - bounded waits, which stand for deadlock and starvation in a cycle model (the event wait
       is that of the oldest place of each bank)
   * - 13 covers: a merge, a merged place granted, a clear that finds a set of its word
       queued, one that merges into the clear granted in that cycle, a set and a granted clear
       at once, the bypass, a walk read in a cycle with no new event, both banks granting in
       one cycle, a younger place of one bank leaving before an older place of the other, a
       grant beside a waiting recount clear, and each wait bound reached
     - cover, the windows above are reached and the bounds are tight

Left out
~~~~~~~~

- Four banks and 128 words per page. Two banks give the same and the other bank. The walk
  length scales the event wait, so eight cycles is a figure of the model, not of the design.
- Sixteen queue places and the issue credits. Two places are enough for every collision of a
  merge, a set and a grant, and for place numbers that differ from age. Three places passed
  as well (2,355,642 states in 139 s, and 3,357,809 in 191 s for the drain run), but
  BYPASS_PASSES_RECOUNT then ran for 211 s with one thread, too close to the time-out. The
  credits only hold events back.
- A fourth event. A run with four events and otherwise this model passed with 8,391,676
  states in 661 s, which is past the limit for ``make model``.
- Events beside the walk in the drain run, whose state count is already the larger of the
  two.
- Walk and check reads beside a waiting fill. The design lets them take a bank that stage 2
  does not write while a fill waits, because they write nothing. The model holds them until
  the fill is written, so its recount refusals include cycles that the design grants.
- The bypass grant of the recount clear. No place of the result's word can be granted ahead
  of the clear here, so the window does not arise.
- The page slot of a place, since the model has one slot per page. The merge compares the
  slot as well as the word.
- The two stages of the 64-way select, which take one step here.
- Configuration reads and their arbitration, the AXI side, allocation and eviction.
- The doorbell decision, which is in the message model.

Queue findings
~~~~~~~~~~~~~~

Each of these is kept as a seeded fault.

- MERGE_PASSES_SET. A clear of ID 0 of a word is queued while a fill holds the banks, then a
  set of ID 0, then a second clear of ID 0. If that clear merges into the first place, it takes
  effect before the set and ID 0 stays pending. A clear must not merge while a set of its
  word is queued.
- MERGE_INTO_GRANTED. A set of ID 0, then a clear of ID 1, then a clear of ID 0, in
  consecutive cycles to one word. The clear of ID 1 is granted on the bypass in the cycle the
  clear of ID 0 arrives. If the clear merges into that place and nothing more, its bit is
  lost, because the mask has already gone to stage 2. The design sends the bit to stage 2 as
  well.
- MERGE_SKIPS_HEAD. Never merging into the oldest place of a bank would keep the grant out of
  the merge decision. Two clears of one word arrive while a fill holds the bank, and the
  second takes a place of its own. A stream of clears over a few words then holds more places
  than words, and the issue credit, which counts places, stops issue sooner. The merge
  therefore takes the oldest place too, and the grant decides only whether the bit also goes
  to stage 2, which keeps the grant out of the place and count logic.
- IGNORES_AGE. A clear of ID 0 of a word of bank 1 waits in place 1 while the recount clear
  holds the bank. A set of ID 0 of the same word then takes place 0, which a clear of bank 0
  has just left. A bank that takes its lowest-numbered place writes the set first, and the
  older clear then leaves ID 0 clear although the set came last. Each bank must take its
  oldest place by the age order, not by place number.
- OLDEST_ANY_BANK. A set of ID 0 of a word of bank 1 waits behind a fill, and then a clear of a
  word of bank 0 is queued. If each bank takes the oldest place of the whole queue, bank 0
  takes the set while the walk reads bank 1. The set never reaches its word, and bank 0
  writes it into its own word at the same address. Each bank must choose among its own places
  only.
- MERGE_INTO_EVERY_STAGE. A clear of ID 0 of a word of bank 0 and a set of ID 0 of a word of
  bank 1 are queued while a fill holds the banks. Both banks grant them in one cycle, in which
  a clear of ID 1 of the first word arrives and merges. If the bit goes to every stage 2 that
  took a place in that cycle, the set also sets ID 1 of its word. The bit goes only to the
  stage of the bank that granted the place it merged into.
- RECOUNT_CLEAR_HOLDS_BANKS. A recount clear that holds both banks while it waits for its own
  leaves a place of the other bank waiting with nothing on that bank. This breaks the rate
  property and loses no data, and the longest event wait stays at eight cycles with it too.
- RECOUNT_BEFORE_DRAIN. A set of ID 0 into an empty word of the recounted page is queued
  when the command arrives, and the walk skips the word before the set writes it. The
  recount ends with the ID pending. The command waits for ``rmw_idle``.
- RECOUNT_PASSES_CLEAR. Waiting only for queued sets is not enough either. A clear of ID 0 is
  queued, and the walk, which takes the bank ahead of the queued places, reads the word first
  and presents ID 0, cleared before it.

We also decided the following.

- The check for a queued set includes a set that leaves the queue in that cycle, as the
  design does. A clear that arrives then takes a new place, so two clears of one word can be
  queued, and a later clear merges into both. This costs a place only on a page that also
  gets sets, and a resident page gets none.
- The oldest place of a bank can wait eight cycles. A grant on the other bank can make a
  waiting fill wait a cycle, and a waiting fill holds both banks. In the longest wait, a clear
  of a word of bank 1 waits through two fills, each delayed a cycle by a write on bank 0, two
  walk reads of bank 1, and the read and write of the recount clear.
- The guard of the clock rule allows every idle cycle, and a cover requires a walk read in a
  cycle with no new event. With a guard that allowed no idle cycle during the walk, the walk
  advanced only on cycles with an event, and a run whose events ran out stopped with no
  error, since deadlock detection is off.

Runs
----

rumur 2025.02.02, verifiers compiled with ``-O2 -mcx16`` and run with two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
   * - ``messages``
     - 1,458,982
     - 79 s
   * - ``messages_modes``
     - 1,589,904
     - 73 s
   * - ``pending_rmw``
     - 2,041,792
     - 118 s
   * - ``pending_rmw_drain``
     - 3,030,257
     - 170 s

With the C compiles, ``make model`` takes about eight minutes. About two thirds of
each message run is the liveness pass. ``make model-bad`` builds the 31 faults and runs them
two at a time with one thread each, in about nine minutes, and every one fails on its named
property. The slowest, BYPASS_PASSES_RECOUNT, runs for 178 s.

Findings
--------

Each finding below is kept as a seeded fault (its name in capitals). The first group confirms
rules that the specification already holds. The second group needed a new or a sharper rule.

Rules confirmed
~~~~~~~~~~~~~~~

- READ_PASSES_WRITE. SCHEDULE of vPE 1 writes its entry through. An event for vPE 0 evicts
  that entry, and an event for vPE 1 refetches it. The memory answers the read before taking
  the W beat, and vPE 1 is seen as non-resident. Reads are held while a write to the same
  address is queued or waiting for B.
- MISS_KEEPS_YOUNGER. Two clears of vPE 1 issue back to back. The first misses, the second
  hits and retires first. A miss cancels the younger events of its vPE in the pipeline.
- RECOUNT_VPE_NOT_HELD. A non-resident set of ID 0 for vPE 1, then SCHEDULE of vPE 1 and a
  clear of ID 0. The clear issues during the recount, merges after the walk has picked ID 0,
  and is forwarded. The recount then presents ID 0, a set after its clear. Events of the
  recounted vPE wait until the result is presented. An earlier version of the model closed the
  same window by rechecking the result's pending bit in its read-modify-write and walking again
  when it was clear, and passed too.
- EVICT_WITH_CHECKS. A non-resident set of vPE 0 sets a check bit, and a clear of vPE 1 evicts
  the slot before the check runs. The doorbell is lost. A slot with check bits set is held.
- BIST_SKIPS_CHECKS. BIST starts with a check bit set, and the march clears it. BIST drains
  the check bits before it writes back.
- RESET_SKIPS_DRAIN. A vPE-entry read is outstanding when ``rst_n`` asserts, and the AXI
  master is reset with the core. The old R arrives with no read outstanding under its ID. The
  core restarts only after the drain.
- DRAIN_WITHOUT_W. A drain that waits for B without sending the owed W beat never ends.
- RESIDENT_CLEAR_FORWARDED. A resident clear that is only forwarded leaves the bit pending,
  and a later recount presents it again. Every clear clears the pending bit.
- NO_BYPASS. A set of ID 0 and a clear of ID 1 of the same word in consecutive cycles. The
  clear merges into the SRAM output of the set's read and writes the set's bit back to 0.
- SUMMARY_ON_FILLS_ONLY. A set into an empty word leaves its summary bit at 0, and the walk
  skips the word.
- WALK_SKIPS_ABSENT_LINE. A line that is not present holds the only enabled pending ID. The
  walk skips it and ends with nothing. A line not present counts as non-empty.

New and sharper rules
~~~~~~~~~~~~~~~~~~~~~

- CHECK_NOT_CANCELLED. A non-resident set of ID 0 for vPE 1 sets the check bit, and the check
  reads the word. A clear of ID 0 empties the word before the check finishes, and the check
  rings a stale doorbell. A merge into a word must cancel a check of that word in flight, which
  runs again if the bit is still set. SCHEDULE and RECOUNT also cancel a check of their vPE.
- CHECK_CLEARED_AT_START. A check clears its bit when it starts, and SYNC, which waits for no
  check bit set, is answered before the doorbell is queued. SYNC must also wait for a check in
  flight. The model keeps the bit set until the check finishes, which has the same effect.
- RECOUNT_CLEARS_NONRESIDENT. RECOUNT of a non-resident vPE clears its check bits, and a
  doorbell owed for an enabled pending ID never rings. RECOUNT of a non-resident vPE must be
  answered without a walk and leave the check bits alone.
- EVICT_LOOKED_UP_SLOT. A clear of vPE 0 issues and finds its page present. The recount of
  vPE 1 evicts that slot before the clear dispatches. A slot must be held from the page lookup
  of an event to its dispatch, not only while the event writes it.
- EVICT_FILLING_SLOT. A clear of vPE 0 allocates the slot and requests the line, and the
  recount of vPE 1 evicts the slot. The fill for vPE 0 arrives into vPE 1's slot. A slot must
  be held while its line is being filled.
- STALL_INSTEAD_OF_REPLAY. A set for vPE 1 needs the only slot, which a clear of vPE 0 behind
  it in the pipeline holds from its lookup. If the set stalls dispatch, neither event moves
  again. An event that finds no slot or no read ID must return to the queue and issue again,
  and a missed event parks only on a fill that is outstanding.
- FILL_OVERRULES_WRITE. An event reads bank 0, and in the next cycle a fill takes both banks.
  The event's write is lost. An operation granted a read must own its bank in the next cycle,
  so the fill priority applies to the grant, not to a write in progress.
- BYPASS_ON_BANK_MATCH. An event is granted the bypass path because stage 2 writes its bank,
  not its word. It merges the SRAM output left by another read and corrupts the word. The
  grant must compare the full word address (slot and word) with the word in stage 2.
- BYPASS_PASSES_RECOUNT. A stream of events to the word that stage 2 writes takes the bypass
  every cycle, and the recount waiting for that bank is refused four cycles running. An event
  must not be granted, not even on the bypass path, while the recount or a fill waits for its
  bank.
- EVENT_PASSES_FILL. An event is granted while a fill waits, and its write delays the fill
  again. A waiting fill must block event grants on every bank.
- NEWLY_SET_FROM_SRAM. A set, a clear and a set of one ID in consecutive cycles. The last set
  sees the bit set in the SRAM output, leaves the check bit clear, and its doorbell is lost.
  The newly-set test must use the merge input (bypass or SRAM output), not the SRAM output.

Two more results came from the design itself:

- The recount can be refused a bank three cycles running, not two. An event writes the bank
  the walk needs, a fill waits behind an event write on the other bank, and then the fill
  writes both banks. The bound of three is what we check.
- The write-stage multiplexer needs no address compare. A stage-2 operation that read its
  bank finds the bypass of that bank invalid, because the bank was read and not written in the
  previous cycle. A variant that selected the bypass on the bank alone passed, so the one-cycle
  compare that the timing budget counts belongs to the grant, not to the merge.

Decisions for the specification
-------------------------------

These were needed to write the models and must be stated in the specification.

- Commands and events form one order. A command takes effect at the head of that order, after
  every older event has retired. SCHEDULE takes effect when it writes the vPE entry, and its
  recount then runs beside younger events of other vPEs. Commands run one at a time.
- A doorbell is rung when it is queued for ``rd_db``. A doorbell queued before a clear takes
  effect may leave the port after that clear was accepted. Every doorbell for an event older
  than a SYNC is presented on ``rd_db`` no later than the SYNC response.
- The check rules above (cancellation by a merge, SYNC waiting for a check in flight, RECOUNT
  of a non-resident vPE).
- A page slot is held while its line is filled, while any of its check bits is set, while a
  check of it is in flight, while the recount owns it, and from an event's page lookup to its
  dispatch. Nothing else holds it.
- A missed event parks only on a fill that is still outstanding, and wakes when that fill is
  written.
- Ties in priority go to the lowest INTID.
- The memory may answer a read before an older write to the same address. Same-address writes
  complete in order (one AWID).
- A core reset completes every write whose AW was sent, drops held reads and every doorbell
  owed, and loses every dirty line still in the cache.
- The BIST march waits for the AXI master to be idle, reads included, after the write-backs.
- The pending-bank arbitration rules above (write-cycle reservation, full-address bypass grant,
  waiting fills and recount block events), and check reads take a bank last. The recount is
  refused a bank at most three cycles running and a fill at most one.
- Each pending bank takes the oldest queued operation on its own words, and the banks grant
  apart, several in one cycle. Operations on one word share a bank, so they keep their order.
- SCHEDULE and DESCHEDULE write the whole vPE entry. Software must not change a vPE entry in
  memory while a SCHEDULE or DESCHEDULE of that vPE may still write it, that is before a SYNC
  that follows them. This was not modelled.

Counterexamples as tests
------------------------

Each row is a scenario that the testbench drives at the ports, with vPE, configuration and
pending lines cached unless the row says otherwise. Words are 64 IDs, so IDs x and y below
share a word when ``(x - 8192) / 64`` is equal. Enabled IDs have their enable bit set in the
configuration table in memory.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Counterexample
     - Scenario
     - Outcome to check
   * - READ_PASSES_WRITE
     - vPEs A, B and C share a vPE cache set (equal vPE ID [7:0]). SCHEDULE A with WREADY held
       low for 100 cycles and reads answered in 10. Then sets for B and C, then a set for A.
     - No AR to A's entry between its AW and its B. The set for A is presented on ``rd_virq``.
   * - MISS_KEEPS_YOUNGER
     - Resident vPE A. Set of x, whose configuration line is not cached (read latency 40),
       then a set of y with a cached line, back to back.
     - ``rd_virq`` presents x before y.
   * - EVICT_WITH_CHECKS
     - ``rd_db`` skid buffer full with two doorbells of other vPEs. Enabled sets for nine
       non-resident vPEs, one per page. Then ``rd_db_ready`` high.
     - One doorbell per vPE. No AW to a page address before that vPE's doorbell.
   * - BIST_SKIPS_CHECKS
     - ``rd_db`` skid buffer full. An enabled set for non-resident A, BIST start over the
       ring, ``rd_db_ready`` high 200 cycles later.
     - A's doorbell is presented before BIST reports done.
   * - RESET_SKIPS_DRAIN
     - A vPE miss with read latency 60 and a page write-back with AWREADY high and WREADY low.
       ``rst_n`` low for 4 cycles, WREADY high 20 cycles later.
     - The AXI monitor sees the owed W sent and the old R and B taken, with no AR or AW until
       both counts are zero. The first event after reset gets correct data.
   * - DRAIN_WITHOUT_W
     - As above, with WREADY low until after ``rst_n`` asserts.
     - The W beat is sent during the reset and ``its_evt_ready`` rises only after its B.
   * - RESIDENT_CLEAR_FORWARDED
     - Non-resident sets of x and y for A, y of higher priority. SCHEDULE A, clear of x,
       DESCHEDULE A, SCHEDULE A.
     - The first recount presents y, the second presents nothing.
   * - RECOUNT_VPE_NOT_HELD
     - Non-resident set of x for A, x the best enabled ID. SCHEDULE A with its pending line
       absent (read latency 30) and ``rd_virq_ready`` low, then a clear of x.
     - ``rd_virq`` carries the recount's x first and the forwarded clear of x after it, never
       a set of x after the clear.
   * - CHECK_NOT_CANCELLED
     - ``rd_db`` skid buffer full with two doorbells of other vPEs. For non-resident A, set of
       enabled x and disabled y in one word, then a clear of x. Then ``rd_db_ready`` high.
     - Only the two earlier doorbells. None for A.
   * - CHECK_CLEARED_AT_START
     - ``rd_db`` skid buffer full. Enabled set of x for non-resident A, then SYNC.
     - The SYNC response comes only after A's doorbell is presented on ``rd_db``.
   * - RECOUNT_CLEARS_NONRESIDENT
     - ``rd_db`` skid buffer full. Enabled set of x for non-resident A, then RECOUNT A.
     - RECOUNT is answered, and A's doorbell is presented once ``rd_db`` drains.
   * - EVICT_LOOKED_UP_SLOT
     - Eight page slots filled by clears of eight non-resident vPEs. A set for a ninth vPE
       and a clear for the least recently used page's vPE, back to back.
     - Both retire. A later SCHEDULE of each vPE presents exactly the reference result.
   * - EVICT_FILLING_SLOT
     - Pending line read latency 80. An event for A with its page absent, then events for
       eight other vPEs whose pages are absent.
     - A's event takes effect in A's page (SCHEDULE A presents the reference result).
   * - STALL_INSTEAD_OF_REPLAY
     - ``rd_db`` skid buffer full. Enabled sets for seven non-resident vPEs, whose check bits
       hold seven slots, and a clear for an eighth. Then a set for a ninth vPE and a clear for
       the eighth, back to back.
     - The clear retires while the ninth vPE's set waits. Everything retires once ``rd_db``
       drains.
   * - NO_BYPASS
     - Non-resident A. Set of x and clear of y, same word, in consecutive cycles.
     - x stays pending (SCHEDULE A presents x).
   * - BYPASS_ON_BANK_MATCH
     - Non-resident A. Sets to word w and word w+4 (same bank) in consecutive cycles.
     - Both bits pending and no other bit changed (recounts after SCHEDULE A).
   * - FILL_OVERRULES_WRITE
     - Non-resident set to a present line of A, with the R of another absent line swept
       over eight cycles around the set.
     - The set's bit and the filled data are both pending.
   * - SUMMARY_ON_FILLS_ONLY
     - Non-resident set of x into an empty word of a present line, then SCHEDULE.
     - The recount presents x.
   * - WALK_SKIPS_ABSENT_LINE
     - Set of x for non-resident A, A's page evicted by eight other vPEs, then SCHEDULE A.
     - The recount presents x.
   * - BYPASS_PASSES_RECOUNT
     - SCHEDULE A with a full page present, then non-resident sets every cycle to one word of
       another vPE in a bank the walk reads.
     - An assertion in the pending cache holds the recount's bank refusals to three cycles
       running, and SCHEDULE is answered.
   * - EVENT_PASSES_FILL
     - A pending line fill arrives while non-resident sets stream to two banks.
     - An assertion in the pending cache holds the wait of a fill to one cycle.
   * - NEWLY_SET_FROM_SRAM
     - Non-resident A with only x (enabled) pending in its word. Clear of x, then set of x, in
       consecutive cycles.
     - A doorbell for A after the set.
   * - MERGE_PASSES_SET
     - Test ``clear_pending_bank_rate``. Non-resident vPEs, 400 groups of three events to one
       word, one a cycle: a clear of x, then a set and a clear of y in either order.
     - Memory after a SYNC matches the model, and no SCHEDULE presents an ID whose last event
       was a clear.
   * - MERGE_INTO_GRANTED
     - Test ``clear_pending_bank_rate``. Four resident vPEs, 2,200 clears one a cycle to bits 0
       to 62 of one word each, so clears merge into places granted in the same cycle. Then
       each of bits 1 to 62 of a refilled word cleared exactly once.
     - RECOUNTs step through exactly the bits not cleared, and memory matches the model.
   * - MERGE_SKIPS_HEAD
     - The stream of the row above.
     - Accepted and presented at 1.000 a cycle.
   * - RECOUNT_PASSES_CLEAR
     - Test ``clear_pending_bank_rate``. A RECOUNT of each vPE right behind the last clear of
       the stream, with no SYNC between.
     - No recount presents a cleared ID.
   * - RECOUNT_BEFORE_DRAIN
     - Test ``clear_pending_bank_rate``. DESCHEDULE, 64 non-resident sets to one word, then
       SCHEDULE, for each vPE back to back.
     - The recount presents bit 0 of the filled word.
   * - IGNORES_AGE
     - Test ``clear_pending_bank_rate``, the 400 groups of three events to one word above, so a
       set and a clear of one word are queued together.
     - Memory after a SYNC matches the model.
   * - OLDEST_ANY_BANK
     - Test ``event_random_banks``. Non-resident sets and clears from four vPEs, one a cycle,
       to random words of all four banks.
     - Memory after a SYNC matches the model, and the SCHEDULE behind the stream presents no
       cleared ID.
   * - MERGE_INTO_EVERY_STAGE
     - Test ``clear_random_banks``. Resident clears from four vPEs, one a cycle, to random
       words of all four banks, so clears merge into places granted beside other banks' grants.
     - The RECOUNTs behind the stream present no cleared ID, and memory matches the model.
   * - RECOUNT_CLEAR_HOLDS_BANKS
     - None. The fault loses no data, and no stream of the bench measures its rate while a
       recount clears a presented ID.
     - Only the model's grant property sees it.
