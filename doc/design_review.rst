Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below was shown by a failing case worked through the plan, and the
plan was fixed. The second group came from a later reading of the fixed plan.
The third group (AR) came from a review of the changed architecture (16 queue
entries, the outline derived again, the clock gate swap), worked from the
requirements and the two specifications alone and then checked against the
RTL. The fourth group (ECO) came from a review of the release 1.1 change, the
``BIST_FAIL`` register and the ECO that puts it into the release 1.0 layout,
worked from the requirements, the specification and the ECO plan alone. The
fifth group (VT) came from a review of the release 1.2 swap plan, worked from
the requirements, the specification and the kit's Liberty views alone. The
sixth group (G) came from the 1 GHz grade's plan, release 2.0: G1 to G4 from
its review before the specification section was written, GR1 to GR9 from a
review of that section worked from the requirements and the section alone,
and GR10 from the hit latency run. The seventh group came from release 3.0,
the compact outline: C1 to C5 from the review of its plan, and R3-1 to R3-9
from a review of the specification's section Release 3.0, worked from the
requirements and that section alone. The section was first reviewed that way
before any layout run and amended, but that review's cases were not kept.
R3-1 to R3-9 come from a second review of the amended section, made while the
first layout run c3-02 was under way, and are judged on that run. The eighth
group came from release 3.1, the spare cells: S1 to S6 from the review of its
plan, and R31-1 to R31-10 from a review of the specification's section
Release 3.1, worked from the requirements and that section alone before the
first layout run of release 3.1. Run names
refer to the testbench runs (``+test=NAME``) described in the verification
note, and to the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A SCHEDULE starts a 128-word recount that holds the configuration
       arrays. A resident hit accepted two cycles later skips its
       configuration read and is replayed after the recount, about 134 cycles
       after acceptance against a limit of 7.
     - serious
     - Events read configuration after their vPE compare, ahead of the
       recount (latency 5, or 6 after one starvation cycle). Every other
       requester waits at most 8 cycles.
     - ``resident``, ``recount``, ``commands``: hit latency during a
       recount, limit 7
   * - DR2
     - A configuration miss accepted at cycle 0 blocks a resident hit accepted
       at cycle 1 until the fill returns, about 53 cycles.
     - serious
     - A missed event parks in its queue entry; younger events of other vPEs
       issue past it; commands wait for all older events.
     - ``misses``: latency of hits behind a miss, per-vPE order
   * - DR3
     - vPE X has ID 9000 pending in line 3; its slot is evicted and written
       back; a SCHEDULE allocates a new slot with a zero summary, the walk
       finds nothing and ID 9000 is never presented.
     - serious
     - A line not present counts as non-empty; allocation clears the summary;
       a fill sets the summary from the data; the recount requests every
       missing line at its start.
     - ``misses``: recount of an evicted page; message model: no pending bit
       lost
   * - DR4
     - Under the first plan a miss blocked all events and the recount fetched
       one line at a time, so the peak workload (storm, recount and fills
       together) could never occur and power came from a lighter load.
     - serious
     - Hit under miss, recount prefetch of the page's lines, pending fills
       write only the pending banks.
     - ``workload``: overlap figure in cycles
   * - DR5
     - Registers behind a clock gate whose enable is a functional strobe keep
       a random power-up value through a synchronous reset, so BIST may start
       and ports stay closed.
     - serious
     - Every clock gate opens while its domain's synchronized reset is
       asserted.
     - gate-level runs from random and all-ones starts; four-state run
   * - DR6
     - A deferred doorbell check for vPE Y is made after a later clear, a
       SCHEDULE of Y or a SYNC, and rings a stale doorbell. Holding events
       instead fills the ingress queue in 32 cycles.
     - serious
     - One check bit per pending word; a clear that empties the word, and
       SCHEDULE or RECOUNT of the vPE, clear the bits; SYNC waits for none.
     - ``commands``: the three follow-ups; message model: no stale doorbell
   * - DR7
     - A write-back's AW is accepted and its W not yet sent when ``rst_n``
       asserts; after release the slave pairs the next W with the old AW, and
       old R and B responses are taken as new ones.
     - serious
     - The AXI master drains before its channels reset, with a bounded wait.
     - ``reset_core`` with the AXI protocol monitor
   * - DR8
     - BIST started with dirty pending lines overwrites all SRAMs; dirty lines
       then write back zeros and cached entries read as disabled.
     - serious
     - BIST start is a sequence: close ports, retire, make checks, write back,
       march, invalidate, reopen, with busy status.
     - ``bist``: BIST in mid-traffic, traffic checked afterwards
   * - DR9
     - A set for a resident vPE whose ID is disabled matched no dispatch case
       and was dropped.
     - moderate
     - Every resident hit is forwarded with its configuration byte.
     - ``commands``: disabled ID for a resident vPE
   * - DR10
     - The named registers alone came to about 7,500 flops before pipeline,
       register file and miss queue.
     - moderate
     - The estimate is about 10,500 flops and 7,000 um2 of cells, and the core
       about 32,500 um2.
     - first synthesis count in the run records
   * - DR11
     - SRAM power and the current per bump were misstated.
     - minor
     - 20 mW of SRAM power; 100 mA per rail, 20 mA per VSS bump.
     - power and IR sign-off at the peak workload
   * - SR1
     - vPE 5 has A and B pending; SCHEDULE presents A; a clear of B while
       resident is only forwarded, B stays set in the page and a later
       recount presents it.
     - serious
     - Every clear, resident or not, also clears the ID's pending bit,
       fetching the line if needed, before any later recount result.
     - ``commands``: resident clear, then RECOUNT
   * - SR2
     - A dirty line's write-back is accepted but unanswered when the same
       line is read again for another slot; AXI lets the read return the old
       data and the pending bit is lost. A vPE entry written by SCHEDULE has
       the same fault.
     - serious
     - The AXI master holds a read whose address matches a queued write or
       one still waiting for its B response.
     - ``misses`` with a memory that applies writes at B; AXI monitor
   * - SR3
     - A check bit for vPE 5 survives the eviction of its slot and then
       refers to another vPE's word; vPE 5 is never woken. BIST clears check
       bits without making them.
     - serious
     - A slot with a check bit set is held; BIST makes every check before it
       writes back the pending lines.
     - ``commands``: eviction pressure with a pending check; ``bist``
   * - SR4
     - E1 (set X) misses in cycle 2 and parks, while E2 (clear X) of the same
       vPE, issued in cycle 3, hits and is presented first.
     - serious
     - When an event misses, younger events of the same vPE in the pipeline
       are cancelled and return to the queue.
     - ``misses``: same-vPE pair across a miss
   * - SR5
     - At power-up the AXI master's drain state is random, so it may send W
       beats for which no AW was ever accepted, and the mesh stop pairs them
       with later writes.
     - serious
     - A power-on reset input ``rst_por_n`` resets the AXI master at once,
       without a drain. ``rst_n`` alone keeps the drain.
     - AXI monitor from the third edge of the power-on reset, in every run
       and from random starts; fails on a copy without the fix
   * - SR6
     - ``rst_n`` is released before the drain ends; an event accepted at once
       misses, its request is lost when the channels reset, and the block
       hangs.
     - serious
     - The core reset, and with it the closed ports, is held until the drain
       has ended and the AXI master has been reset.
     - ``reset_core``: short reset with reads outstanding
   * - AR1
     - A configuration miss parks at the head of the queue and resident hits
       to another vPE follow, or a set to vPE 5 waits behind the recount of
       its SCHEDULE. Entries are freed in order, so at 16 entries only 15
       younger hits are accepted until the fill lands or the recount ends,
       half as many as at 32.
     - moderate
     - None in the RTL. The streaming hit rate is one a cycle at 16, 32 and 48
       entries, and the hits taken while the oldest event waits are burst
       absorption, which the requirements let scale with the depth. The
       interface specification states the bound.
     - ``make throughput`` (``resident`` and ``bank`` at 16, 32 and 48
       entries). The bound behind a waiting event is not tested.
   * - AR2
     - ``rst_por_n`` is asserted after power-up while an AW owes its W beat.
       The AXI master resets without a drain, the beat is never sent and the
       running mesh stop pairs the next W with the old AW.
     - serious
     - ``rst_por_n`` is asserted only while the mesh stop is in reset too
       (power-up, after test, a reset of the mesh stop). A reset of the block
       alone is ``rst_n``, which drains.
     - ``reset_core`` and ``make four-state`` for the drain under ``rst_n``.
       ``rst_por_n`` after power-up is not tested.
   * - AR3
     - Scan leaves the AXI master with owed W beats. Test mode is left and
       only ``rst_n`` is pulsed, so the drain sends W beats for no address.
     - serious
     - Test mode is left with ``scan_en`` low, then ``test_mode`` low, then
       all three resets with the mesh stop in reset, as at power-up.
     - ``make four-state`` on the netlist: that order passes, and with
       ``rst_por_n`` high the AXI valids are unknown through the reset. The
       RTL passes both, because its mode decode resolves an unknown state.
   * - AR4
     - Power-up with the clocks stopped: the outputs are unknown until clock
       edges arrive, and no reset length is stated. Released together after 5
       ``clk`` edges, the netlist leaves ``its_evt_ready`` unknown, because the
       ring crossing request reaches the core before the ring side was
       clocked in its reset.
     - serious
     - All three resets are asserted at power-up and held for at least 16
       ``clk`` and 2 ``clk_ring`` edges with both clocks running. The outputs
       are low from the second ``clk`` edge and ``ring_out_frame`` from the
       first ``clk_ring`` edge. The mesh stop is reset with the block.
     - ``make four-state``: clocks held high for 200 ns, outputs checked from
       the second edge, resets released after 16 edges, RTL and netlist
   * - AR5
     - A write or read crosses the ring interface when only one of its two
       halves is reset. The old write could apply after the reset, status 4
       could last for ever, or an old read's data could answer a new read.
     - moderate
     - The interface specification states the outcomes: a write is cleared
       by the core reset or dropped, or, when the core reset is shorter than
       the ring side can see, takes effect after it. A read is dropped and
       starts again. Status 4 ends within eight ``clk_ring`` cycles.
     - ``reset_ring`` and ``reset_core`` for reads crossing at a reset. The
       offset sweep and the bound on status 4 are not tested.
   * - AR6
     - No bump site lies over the keep-out, so the monitor's bump is a guess,
       and the IR result depends on which site is given away.
     - moderate
     - A site counts when its pad lands on a strap of its own rail, also
       where the pad hangs past the die edge, which gives 15 sites on the
       232.146 by 155.52 um die. The pad at (225, 125) reaches 2.48 um over
       the keep-out, so its bump is the monitor's, and seven VDD and seven VSS
       bumps remain. Release 1.0 counted only pads wholly on the die and gave
       the monitor (175, 125) instead.
     - Sign-off's IR check with the generated feed list: 0.61% VDD and 0.59%
       VSS against 2.4% (run grid-02). ``make power-sources`` first refuses
       a die whose keep-out lies clear of every pad.
   * - AR7
     - The AND gate at each chain's output makes ``scan_en`` to ``scan_out``
       a combinational path, against the rule that no output depends
       combinationally on an input.
     - minor
     - The interface specification names it as the one exception.
       ``scan_en`` is constant in both timed modes, so it needs no timing
       exception.
     - Not tested.
   * - AR8
     - ``scan_en`` is high while a functional reset runs. Every scan flop takes
       its scan input, so no register is reset.
     - serious
     - ``scan_en`` and ``test_mode`` are low for every counted edge of a
       reset.
     - ``make four-state`` on the netlist: with both held high through the
       reset, port readies and valids are unknown or high and the check
       fails, and with the stated exit order it passes
   * - AR9
     - At-speed capture with ``test_mode`` high is timed by no constraints
       file, and pulsing both clocks in one pattern crosses the
       synchronizers.
     - minor
     - Capture is launch-on-capture with ``scan_en`` low and one clock a
       pattern. ``test_mode`` reaches only the three reset synchronizer
       outputs, and the reset pins are held to one core period in both
       modes.
     - Sign-off timing in ``func`` and ``shift`` for the reset pin bound.
       Capture itself is not tested.
   * - AR10
     - The outline was derived at 32 queue entries and was not 3:2.
     - minor
     - The outline is derived again from the synthesis at 16 entries. The die
       is 1.493:1, 0.5% short of 3:2.
     - Not tested. The floorplan check does not compute the aspect ratio.
   * - AR11
     - The clock gates are changed to SLVT cells, whose delay scales
       differently from LVT between corners, so gated and ungated sinks drift
       apart at FF.
     - moderate
     - The swap comes before the clock tree is built, so the tree is balanced
       with the x2 gates, and hold at FF is signed off with them in place.
     - Sign-off timing at SS and FF (runs signoff-04 and signoff-05)
   * - AR12
     - The IR result rests on the workload at 16 entries, with head-of-line
       blocking, and the power estimate leaves out the SLVT gates.
     - moderate
     - The IR analysis uses the ``workload`` run at the depth that is built,
       and its power from the routed netlist, gates included. The bank rate
       is the same at 16, 32 and 48 entries.
     - ``make throughput`` for the bank rate. Sign-off's power and IR checks
       on the 16-entry layout (run signoff-05: 33.7 mW, 1.11% worst drop).
   * - AR13
     - The routed netlist holds a different gate cell from the RTL, and the
       landing checks prove only the netlist at global placement.
     - minor
     - Sign-off's equivalence check proves the routed netlist with the swap.
       The check is not tested with crossed gate pins, because the project
       does not test sign-off's checks.
     - Sign-off equivalence (runs signoff-04 and signoff-05)
   * - AR14
     - The SLVT share after the swap and repair is not stated, nor whether
       physical cells count.
     - minor
     - The targets check counts the share on the routed netlist without fill,
       decap and tap cells and SRAMs. The leakage of the gates is not
       reported.
     - Targets check, 3.5% on route-09
   * - AR15
     - ``INGRESS_DEPTH`` has no value in either specification, so a bench
       cannot check when ``its_evt_ready`` falls.
     - minor
     - The interface specification states 16 entries, and 21 resident hits
       accepted with ``rd_virq_ready`` low.
     - ``make four-state``: 21 events on the RTL and the netlist, and 37 on a
       copy with 32 entries, which fails
   * - AR16
     - ``rst_n`` and ``rst_por_n`` released together resolve in different
       cycles. In ``test_mode`` the bypass of ``rst_por_n`` is not stated,
       nor what a runt pulse does.
     - minor
     - Each reset has its own synchronizer and its own pin bypass. The AXI
       master leaves hold only when both resets are released and drains only
       from the running state, so the order is free. A pulse shorter than a
       period is ignored or gives a full reset.
     - ``make four-state`` with ``rst_por_n`` released one edge before, at
       and one edge after ``rst_n``. A runt pulse is not tested.
   * - AR17
     - The BIST result across a core reset, a reset during the march, and a
       read of ``BIST_CTRL`` while the core is in reset are not stated.
     - minor
     - A core reset clears the result and stops the march. A ring reset does
       not touch it. Status 2 comes before every other status.
     - Release 1.1 bench, ``bist``: ``BIST_STATUS`` and ``BIST_FAIL`` in the
       first ring access after a core reset and after a ring reset, during
       and after a march
   * - AR18
     - During shift the AXI valids, ``its_evt_ready`` and ``ring_out_frame``
       toggle with the scan data, and the mesh stop is not reset with the
       block.
     - moderate
     - The neighbours are in test or in reset while the block is in test
       mode, and test mode is left through the power-up sequence with the
       mesh stop in reset.
     - Not tested.
   * - AR19
     - ``rst_n`` falls again while the drain runs, and a B response arrives
       after 1,024 cycles from the first fall.
     - minor
     - The bound counts from the first edge at which the synchronized
       ``rst_n`` is low, and a new fall neither restarts nor extends it.
     - ``make four-state``: the ports reopen 1,028 cycles after the first
       fall, and 1,306 on a copy whose bound starts again, which fails
   * - ECO1
     - Two SRAMs fail on the same read, for example macros 3 and 8 on the read
       of word 0x40 in element 5.
     - holds
     - ``macro`` is the lowest failing index (3), ``several`` is set, and
       ``BIST_STATUS`` shows both bits. All eleven SRAMs run the same
       operation in the same cycle, so one read is well defined.
     - Release 1.1 bench, ``bist``: two SRAMs failing on one read
   * - ECO2
     - Macro 7 fails at address a, then macro 2 at a+1 in the next cycle.
     - holds
     - The capture is guarded by the registered ``valid``, so the second
       failure leaves the first in place. The interface states that the
       lowest index applies within one read only.
     - Release 1.1 bench, ``bist``: a later failure at a lower index does
       not replace the first
   * - ECO3
     - A fault shows only on the last read of the march (element 5, word
       0xFF). Its compare reaches the controller two cycles after the read.
     - holds
     - The controller waits three flush cycles after the last operation before
       it clears state and raises done, so the capture lands before done, as
       the pass bit of release 1.0 already needs.
     - Release 1.1 bench, ``bist``: the first ring reads after done
   * - ECO4
     - ``BIST_CTRL`` is written while the march runs, after a failure was
       captured.
     - holds
     - A start while busy is ignored and clears nothing (interface, Memory
       BIST).
     - Release 1.1 bench, ``bist``: a start while busy
   * - ECO5
     - A core reset arrives in mid-march, once in the cycle of a capture.
     - holds
     - Reset has priority over the capture, and both status registers read 0
       in the first ring access after the reset ends.
     - Release 1.1 bench, ``bist``: ``BIST_FAIL`` and ``BIST_STATUS`` after a
       core reset
   * - ECO6
     - A first run fails, a second passes. If start and reset cleared only
       ``valid``, the second run would read back the first run's fields, and
       the four-state run would see unknown fields after power-up.
     - moderate
     - Start and the core reset clear all 18 bits of the record. The 23
       pipeline flops need no reset, because nothing reads them until a
       compare fails.
     - Release 1.1 bench, ``bist``: a second BIST start, a read with no BIST
       run; ``make eco-four-state``
   * - ECO7
     - A ring read is sampled in the cycle before, at or after a capture.
     - holds
     - The register file samples the held register, with no bypass from its
       input, so a read returns the old value or the whole new one.
     - Release 1.1 bench, ``bist``: a read during the march after the
       capture
   * - ECO8
     - The ring is reset alone during and after a march.
     - holds
     - The record is in the ``clk`` domain and keeps capturing; a read that
       crossed at the reset is dropped, as in release 1.0.
     - Release 1.1 bench, ``bist``: the first ring access after a ring reset
   * - ECO9
     - All 41 new flops on one existing ``clk`` leaf add about 47 fF, which
       moves the leaf's arrival by 15 ps at the fast corner and its slew past
       60 ps, so the old flops on that leaf lose hold.
     - serious
     - The ECO puts at most two new flops on any ungated leaf (21 leaves),
       so that no leaf's arrival moves by more than a picosecond or two, and
       sign-off times every path again.
     - Run signoff-06: slack and clocks on the ECO's layout (hold +4.8 ps at
       FF, clock slew 47.7 ps at TT, port skew 13.3 ps), frozen clock tree but
       for the new sinks
   * - ECO10
     - The new flops hang on ungated leaves, against "clock gating
       throughout".
     - minor
     - The 23 pipeline flops load every cycle and would gain nothing from a
       gate. The 18 record flops could share one, but a new gate would
       change the frozen clock tree; they add about 55 uW at 800 MHz.
     - Run signoff-06: 33.8 mW against 33.7 mW for release 1.0
   * - ECO11
     - The plan does not say where in a chain the ungated new flops go, one
       ``scan_en`` buffer could take all 41, and an odd count flips the
       chain's inversion.
     - minor
     - They join the end of chain 1, after its ungated flops; each takes the
       nearest ``scan_en`` leaf with fewer than 24 pins. The chain
       description counts the inversions from the netlist.
     - ``make eco-scan-flush``; sign-off's electrical check in shift mode
   * - ECO12
     - Hold on the new paths at the fast corner: compare flops to the capture,
       the record to the read data, the pipeline stages and the new scan
       links.
     - holds
     - Hold is repaired on the new paths only, to a 6 ps margin.
     - Run signoff-06: hold +4.8 ps at FF in both modes, on a new scan link
   * - ECO13
     - In elements 1 to 4 the write after each read uses the same address,
       so an address pipeline one stage short reads the same address. Every
       stuck bit fails first in element 1 or 2, so stuck-bit tests cannot
       tell the stages apart.
     - moderate
     - The bench sticks a bit that shows only from element 5 on, where a
       short pipeline gives the next address.
     - Release 1.1 bench, ``bist``: a bit that fails first in element 5
       (0x8000_256B), which a copy with the address taken one stage early
       fails (verification note)
   * - ECO14
     - A fault shows only on a descending element.
     - holds
     - Element and address come from the compare's pipeline, whatever the
       direction.
     - Release 1.1 bench, ``bist``: faults first seen in elements 3 and 4
   * - ECO15
     - Element 0 only writes.
     - holds
     - No compare can fail in element 0; the first read is element 1 at word
       0.
     - Interface, Memory BIST
   * - ECO16
     - A start lands in the cycle in which a late failure of the old run is
       captured.
     - minor
     - The capture needs busy, which falls only after the flush cycles, and
       the clear of a start has priority over a capture.
     - RTL reading; not tested separately
   * - ECO17
     - The ring interface answers reads above its own last address with
       status 3 before they reach the register file, so 0x0C could not be
       read.
     - serious
     - The patch moves the ring interface's last readable address to 0x0C,
       and the ECO also rewires the ring registers behind that compare.
     - Release 1.1 bench, ``smoke`` and ``bist``: reads of 0x0C, 0x0D and a
       write of 0x0C; equivalence of the ECO's layout
   * - ECO18
     - The interface did not list the March elements, so element and last
       address could not be verified from it.
     - minor
     - The Memory BIST section gives the element table; background follows
       from the element.
     - Interface, Memory BIST
   * - ECO19
     - Field widths against the macro count, the elements and the address
       range.
     - holds
     - Indices 0 to 10 fit in 4 bits, elements 1 to 5 in 3, addresses in 8.
     - Release 1.1 bench, ``bist``: one stuck bit in each SRAM type
   * - ECO20
     - A read with no BIST run, and one after a passing BIST.
     - holds
     - Both read 0; after done, ``valid`` is the inverse of pass.
     - Release 1.1 bench, ``bist``
   * - VT1
     - Hold at SS is never read. An RVT capture flop needs up to 3.5 ps more
       hold time on D at SS with a 60 ps clock slew (5.4 ps on SI), but at
       most 0.6 ps more at FF. An end at +2 ps at SS whose launch flop stays
       LVT falls to -1.5 ps, while the check at FF keeps the swap.
     - serious
     - Both corners are loaded in the swap, and every hold check reads the
       worst of both: each swap, the check after both steps, and the mode
       check. The flops are not swapped (VT10), so no hold time changes.
     - ``make vt-check``; sign-off hold at every corner in both modes
   * - VT2
     - Nothing checks slew or load. A BUFx2 driving about 40 ``SE`` pins and
       their wire (49.5 fF) gives 290 ps at SS as LVT and 355 ps as RVT,
       against the kit's 320 ps. ``scan_en`` is held in both timed modes, so
       slew is the only check that reaches its tree.
     - serious
     - Each swap is undone if a pin that the cell drives rises above 300 ps
       where it was lower, the check after both steps undoes the drivers of
       any new slew miss, and capacitance and fanout misses stop the stage.
       Run vt-01, without this rule, left 199 slew misses up to 353 ps.
     - vt-01, vt-03; sign-off electrical; ``make vt-check``
   * - VT3
     - Keeping only the port buffers still changes the port timing that the
       top closed against. An east output's launch flop as RVT gives 97 ps
       of clock-to-output at SS instead of 71 ps, so the output arc of the
       timing model grows by about 27 ps; a west input's capture flop needs
       29.8 ps of setup instead of 22.9 ps.
     - serious
     - Every cell from a functional input to its first registers and from the
       last registers to an output, those registers included, stays as it is
       (5,542 cells with the port buffers). The test ports, held in
       functional mode, and the clocks are left out of the trace. The flops
       stay as well (VT10), so no register's clock-to-output or setup time
       changes anywhere.
     - Release 1.2's timing models against release 1.1's (integration notes)
   * - VT4
     - The final hold check compares every end with the start's worst, so an
       end that starts under the floor can fall further, and a path with no
       swapped cell on it (a launch leaf 0.15 ps earlier because 30 of its
       flops got lighter clock pins) leaves the check looping.
     - minor
     - Each end under the floor keeps its own start slack, read by the same
       timer, as its floor. The flops are not swapped (VT10), so no clock pin
       load changes. The check stops with an error after 20 rounds or when a
       miss has nothing left to undo.
     - vt-03 log (rounds of the check)
   * - VT5
     - One functional session with ``scan_en`` free does not cover shift
       mode. The scan ports' delays and the 10 ns shift clocks exist only
       there, and shift setup (+801.9 ps) rests on paths that the functional
       session leaves unconstrained.
     - minor
     - ``make vt-check`` times each mode's own constraints on release 1.1 and
       on the swap with the flow's timer: setup at SS must keep the guard
       band, and hold and the slew, load and fanout misses must be no worse
       than release 1.1's. The flow's timer leaves registers behind clock
       gates with a held test enable untimed in shift mode, so sign-off's
       shift timing stays the judge there.
     - ``make vt-check``; sign-off in shift mode
   * - VT6
     - The plan's leakage table summed Liberty means over each cell's states
       (187 uW of standard-cell leakage), while sign-off's 1.585 mW uses the
       workload's state probabilities (167 uW).
     - minor
     - The table now comes from the leakage script with the sign-off run's
       state probabilities, which gives 1,584.67 uW at TT for release 1.1,
       equal to sign-off's figure.
     - ``make vt-leakage``
   * - VT7
     - The SRAMs' leakage (128.9 uW for each macro, 1.418 mW in all) comes
       from their typical view alone, at 25 C, and is the same for every
       size; the SS and FF totals and the conclusion that half is out of
       reach rest on it.
     - minor
     - The specification calls the SRAM figures estimates and gives the
       standard cells by class at each corner. With the SRAMs' figure even
       halved, half of release 1.1's total stays out of reach.
     - Specification, section Release 1.2
   * - VT8
     - Equivalence against release 1.1's resynthesized netlist alone does not
       prove the layout against the patched RTL, and the ceiling on resized
       cells needs the number of cells that may be swapped.
     - holds
     - Sign-off's RTL check compares the layout with the patched RTL as well.
       ``[frozen]`` keeps logic, so a swap between flavors counts as a resize,
       and the ceiling is the number of cells that may be swapped (56,974).
     - Sign-off equiv, rtl, frozen, goals
   * - VT9
     - SRAM inputs at FF, clock-gate enables (ICGx2 SLVT setup 48.8 ps at SS
       on ``ENA``), a cell on both a setup-critical and a hold-critical path,
       the guard band against the 33 ps by which the flow reads setup lower
       than sign-off, and missing Liberty arcs at a corner.
     - holds
     - A swap only slows data, enables are ordinary setup ends under the
       guard band, each swap is judged on both sides, the flow's timer errs
       on the safe side, and no arc is missing.
     - vt-03; sign-off slack
   * - VT10
     - Found in run vt-02, after the review: an RVT flop's clock pin is 3%
       lighter, so leaves of swapped flops run a little earlier, and the port
       budgets refer to the register clock pin whose arrival lies nearest the
       mean. Timed afresh with the constraints read before the wires, run
       vt-02's database (11,029 flops swapped) took another reference pin, 25
       ps earlier at FF, and input ``its_evt_data[36]`` read 2.9 ps of hold
       with every cell of its path unchanged.
     - serious
     - Flops are not swapped, so every clock pin load, clock arrival and port
       budget stays as in release 1.1; this gives up 28 uW at TT. The swap
       reads the wires before the constraints, as sign-off does.
     - vt-03; sign-off hold, port skew and slack
   * - G1
     - The plan let the hit latency grow by two cycles. A resident hit whose
       configuration read falls in the cycle that a doorbell check wins under
       the starvation rule already takes one cycle more than the bench's
       probes show, since they wait for the checks to drain: 5 + 1 + 2 = 8,
       over the limit of 7.
     - serious
     - The hit path gains no cycle. The specification counts the worst case
       with the slip (section Release 2.0, Hit latency).
     - The bench's latency goal; ``make hit-latency`` (probes during checks,
       6 cycles against 7)
   * - G2
     - The plan scaled the outside port delays by 0.8 (east 544 ps). They hold
       wire across the quadrant, which a faster clock does not shorten, so a
       block passing 544 ps could miss the flat top by 136 ps on the east edge
       (90 ps west, 112 ps south).
     - serious
     - The 1 GHz limits keep 450, 680 and 560 ps, which leave 510, 280 and
       400 ps inside.
     - Sign-off's port budgets in the 1 GHz configuration
   * - G3
     - The clocking target for port registers stayed 62.5 ps, 5% of 1.25 ns.
     - minor
     - 50 ps at 1.0 ns.
     - ``make 1g-check-targets`` (port register offset at each corner)
   * - G4
     - The plan ranked the running best among the tightest loops by guess.
       Route-12's slacks projected to 1.0 ns put it last (+713 ps) and the
       event counter, the west and east inputs, the grant compare and the
       first priority stage first.
     - minor
     - The specification ranks the families by measured slack.
     - Synthesis and layout records of release 2.0 (runs 1g-01 to 1g-05)
   * - GR1
     - The SRAM views are typical only, and the 10% derate may understate
       them at SS 0.63 V. At 1.3 to 1.5 times the typical delay, access
       would be 283 to 327 ps, up to 87 ps later than modeled, which could
       take the SRAM-launched families below zero with no slack in hand at
       1.0 ns.
     - serious
     - The SRAM derate is the specification's, and sign-off holds it. We
       measure how far each SRAM family is from failing: the routed layout is
       timed again with the SRAMs' late delay and setup at 1.5 times the
       view. The pending read-modify-write then misses by 33.4 ps (it holds to
       about 1.37 times), and every other SRAM path keeps 76 ps or more. The first priority stage starts at the captured
       line, not at the SRAM. Open: no SS view exists to settle it.
     - ``make 1g-sram-margin`` (on run 1g-05)
   * - GR2
     - Gating from one bit up puts enables on the gates' clock pins, which
       arrive earlier than the leaves, so a late enable loses up to 150 ps,
       and a one-bit gate saves no clock power.
     - serious
     - Synthesis gates no enable that is late or untimed (it keeps the
       multiplexer), so the lower group size added 26 gates (1,207 against
       1,181). Every gate's enable is a setup end in the flow and in
       sign-off.
     - Sign-off slack in both modes (gating checks included); gate count in
       run 1g-03
   * - GR3
     - The configuration banks may be read by the recount every cycle, so a
       hit could wait up to a page walk, and the 5-cycle figure comes from a
       quiet block.
     - holds
     - An event's read has the first claim on the configuration arrays
       (section Arbitration), ahead of fills, the recount and the checks, and
       hits pass parked misses. Only the starvation rule takes a cycle from
       it.
     - ``make hit-latency`` probes during a recount walk with checks pending
       (6 cycles); the bench's resident and workload runs. A fill return in
       the same cycle is not probed.
   * - GR4
     - The crossing exceptions of ``common.sdc`` also hold in shift mode, where
       both clocks run at 10 ns, so a chain link from a ``clk_ring`` flop to a
       ``clk`` flop would have no hold check.
     - holds
     - Chains do not cross clocks: chains 0 to 6 hold ``clk`` flops and chain
       7 the ``clk_ring`` flops. The crossing bound stays one functional
       period in both modes.
     - ``make 1g-scan-flush`` (must first fail on a chain with a flop of the
       other clock); sign-off crossings and hold in shift mode
   * - GR5
     - The family table does not match the signed-off figure (+287 ps against
       families at +279 to +285 ps), and leaves out east outputs, south ports,
       the gating checks, the bypass loop and the running best.
     - minor
     - +287 ps is sign-off's figure and the families come from the flow's
       timer on the same layout. The run records of release 2.0 give the five
       worst ends of each mode and every family with its measured slack.
     - Runs 1g-01 to 1g-05 (worst paths by family)
   * - GR6
     - The IR plan rests on a scaled power figure and a bump count that the
       review cannot see.
     - minor
     - Sign-off's power and IR checks read the grade's own netlist and
       workload run, with the bump feeds of ``signoff/mysore_vlpi.power.toml``
       (seven VDD and seven VSS bumps, the monitor's left out).
     - Sign-off power and ir of the 1 GHz configuration; ``make 1g-ir-map``
   * - GR7
     - Clock slew is limited at TT while timing and insertion are judged at
       SS.
     - minor
     - The targets check of release 2.0 holds the largest clock slew at a
       register pin at the worst corner to 60 ps.
     - ``make 1g-check-targets``
   * - GR8
     - The 2 ps hold margin was measured on release 1.0's tree, and a new tree
       may correlate differently.
     - minor
     - The gap between the flow's and sign-off's hold figures is read again
       on the grade's layout, and the margin must stay twice that gap.
     - Sign-off hold at FF against the flow's final figure (run record of
       release 2.0)
   * - GR9
     - No ceiling on routed utilization and no fallback order.
     - minor
     - The outline is locked, so utilization is reported at each stage, and
       detailed routing starts only from a global route without overflow.
     - Global-route gate; ``make 1g-check-targets`` (utilization)
   * - GR10
     - Found by the hit latency run: the bench counts edges from acceptance
       (5, and 6 when slipped), and the cycle table counted the cycle in which
       ``rd_virq_valid`` is high (6 and 7). Held to 7, the edge count would
       pass one added stage, and the bad case needed two stages to fail.
     - minor
     - The specification and the interface use the bench's count alone, from
       the accepting edge to the edge at which ``rd_virq_valid`` rises.
     - ``make hit-latency``

   * - C1
     - No bump lies over the keep-out in the new outline (the pad at
       (175, 125) ends at x = 183 um, 6 um west of it), and the block's M8 and
       M9 mesh would bar any feed to the monitor from outside.
     - serious
     - The keep-out is blocked on M1 to M9 and the grid's straps stop at its
       edge on every layer. The abstract leaves it open on every layer, all
       twelve sites feed the block, and the integration notes say that the
       monitor's bump lies outside the block.
     - ``make compact-check-floorplan-cases`` (case ``keepout_strap``),
       ``make compact-check-floorplan-routed``, ``make compact-handoff``
       (abstract with ``--keepout-free``), run c3-02
   * - C2
     - A die of 230 x 134.72 um meets the area goal of 31,000 um2 but is not
       3:2 and does not fit the quadrant's slot. Sign-off holds no width or
       height.
     - serious
     - The floorplan check holds the die inside the slot (at most 214.2 by
       144.8 um, long sides north and south).
     - ``make compact-check-floorplan-cases`` (case ``wide_die``)
   * - C3
     - The IR expectation rested on a bump count that the new outline does not
       have (six sites a rail against seven).
     - minor
     - The expectation is derived from the current a site (9.8 mA against
       8.4 mA), and the static analysis on the placed grid gives the drop at
       each site against release 2.0's before routing.
     - ``make compact-site-drop`` (run c3-02), sign-off ir (run signoff-09)
   * - C4
     - The plan named the Vt mix among the locked limits, which hold no such
       figure.
     - minor
     - The targets check holds SLVT at most 28%. The cell limit stays twice
       the estimate, as in every release.
     - ``make compact-check-targets`` (3.8% SLVT in run c3-02)
   * - C5
     - The core width was not a whole number of sites, the AXI pins were
       counted as 680, and the utilization measure was loose.
     - minor
     - A core of 3,926 sites (212.004 um) in a die of 214.164 x 144.72 um,
       698 south pins, and each utilization figure named with its measure.
     - ``make compact-check-floorplan`` (die against the settings, pin order
       with 698 south pins, placed utilization)
   * - R3-1
     - The southeast corner of the logic is about 111 um along the straps
       from the nearest VDD sites, the logic there is denser, and each site
       carries 7/6 of its old current. The plan derived no figure for it.
     - serious
     - The drop at each site is measured on the placed grid before routing.
       In run c3-02 the worst VDD site is (175, 75) at 9.90 mV (1.57%,
       against 1.42% at release 2.0's worst VDD site), within 2.4%, so no
       denser grid is needed. These figures were first given as 10.48 mV
       and 1.35%, from a supply that the site script took from rounded
       report figures; it now reads the supply as printed. Sign-off judges the drop at the workload's
       power.
     - ``make compact-site-drop`` (run c3-02), sign-off ir (run signoff-09)
   * - R3-2
     - Channel B's track floor rests on net counts that disagree. The band
       report counts a net at a channel's mouth only where a cell inside the
       channel joins logic south of the band, so nets from an SRAM pin
       straight to the south logic are not counted in any channel.
     - serious
     - The widths stand, and the judge is release 3.0's own global route.
       Run c3-02 counted 879 nets through B's mouth and 252 through C's after
       routing, left no gcell edge short of tracks (nine edges over the
       adjusted capacity by one track each, against four in release 2.0) and routed
       with no violation. The uncounted SRAM nets are listed as a weakness of
       the derivation.
     - ``make compact-band``; global and detailed route of run c3-02
   * - R3-3
     - The east inputs hold the least slack of the port families (+47 ps in
       release 2.0), and a port register up to 50 ps off the mean arrival
       would take it to zero.
     - serious
     - The tree is built as in release 2.0, and the targets check holds the
       port registers within 50 ps of the mean. Run c3-02 put them within
       13.3 ps at SS, and the east inputs routed at +46.0 ps at SS in the
       flow. Sign-off's port checks judge the family.
     - ``make compact-check-targets``, ``make compact-worst-paths`` (family
       3c), sign-off slack (run signoff-09)
   * - R3-4
     - The monitor loses its bump. No site of the block lies over the
       keep-out, and the plan names neither the feeding bump nor its path.
     - serious
     - The integration notes name the quadrant's site east of the die at
       (225, 125) as the nearest feed, brought in through the keep-out's
       east or north side, and the keep-out is free of the block's shapes on
       every layer. The source generator refuses a layout with a pad over the
       keep-out. A connectivity check from the monitor to its bump belongs to
       the top and is not run here.
     - ``make compact-power-sources`` (bad case), integration notes; the top's
       check not run
   * - R3-5
     - The hold margin of 9 ps was not derived, and its hold cells were not
       counted against the routed utilization.
     - minor
     - The margin is the 7.0 ps target plus twice the largest gap seen
       between the flow's and sign-off's hold figures at FF. The hold cells
       are counted on the layout (1,953 after routing in run c3-02, which
       routed at 68.0%).
     - ``make compact-hold-classes``, sign-off hold at FF against the flow's
       +9.8 ps (run signoff-09)
   * - R3-6
     - The first select stage of banks 2 and 3 must sit south of the band,
       and it has no pass figure. The SRAM margin check covers only the
       read-modify-write.
     - minor
     - The select family (2b) is reported at placement and after routing,
       and the SRAM margin report covers every family at 1.5 times the view.
       Run c3-02 routed the family at +40.5 ps at SS, also at 1.5 times the
       view. A report for each bank was not made.
     - ``make compact-worst-paths``, ``make compact-sram-margin``
   * - R3-7
     - Three 2 um straps of one rail under a 16 um pad leave 1.5 um of
       phase, so one strap of each pad lies partly outside it, and the
       source points on it feed the grid where there is no bump.
     - minor
     - Not changed: the generator takes a strap whose centre line lies under
       the pad, as for releases 1.0 to 2.0. The effect is listed as a weakness
       of the drop figures.
     - Not covered (listed)
   * - R3-8
     - The whole-core utilization check hides the denser region south of
       the band.
     - minor
     - The band report gives the cell area of each channel, of the strip
       beside the columns and of the region south of the band. After routing
       in run c3-02 the south region holds 6,698 um2 of cells on about
       11,937 um2 of rows (56%).
     - ``make compact-band``
   * - R3-9
     - The plan put each pin on the next free track without keeping it clear
       of the M5 straps.
     - minor
     - The router's pin access and detailed route judge the pins. Run c3-02
       routed with no violation, the router reported no pin without an access point, and sign-off's
       DRC covers the pins.
     - Detailed route of run c3-02, sign-off drc (run signoff-09)
   * - S1
     - The plan set dont_touch on every spare cell, flops included, and a
       dont_touch flop stops the clock tree builder.
     - serious
     - dont_touch is set on the combinational spares, the ties and the tie
       nets only. The spare flops are left off the chains by name, and the
       spare check finds every spare in its place, of its cell, with its
       inputs on its ties, after placement, after the tree's repair and
       after routing.
     - The release 3.1 flow reaching the GDS (layout s31-01);
       ``make spare-check-spares`` with its four bad copies,
       ``make spare-check-spares-cts``, ``make spare-check-spares-routed``
   * - S2
     - The rule for using a spare flop put a ``clk`` bit on the nearest
       chain, possibly chain 7 on ``clk_ring``, or on the nearest leaf,
       possibly a register file's gated leaf, and left its SE tied.
     - serious
     - A used spare flop joins a chain of its own clock with SE on
       ``scan_en``, and its clock comes from a leaf whose enable covers every
       cycle in which it must load, or from a free-running leaf with the
       enable in D. The scan flush and hold at FF are run again.
     - Specification, section Release 3.1; the scan flush of any change that
       uses a spare flop (the dry run uses none)
   * - S3
     - Splicing the changed nets from a rerouted copy leaves the neighbours
       that the router moved at their old places, and a database written
       after extraction loses the router's patches.
     - serious
     - The dry run routes the changed nets in a scratch session from the DEF
       with the other nets held as special wiring, splices only the changed
       nets into a copy of the routed DEF, writes the database and DEF
       before extraction and streams the GDS again.
     - ``make spare-dry-run``, ``make spare-dry-run-signoff`` (frozen base
       layers, routing, decks and timing)
   * - S4
     - Sign-off's DRC judges about a fifth of the windows, so the windows of
       an edit are judged only by chance.
     - minor
     - The dry run's record names the windows that hold the edit and
       whether each draw judged them, and further draws run until each one
       is judged.
     - ``make spare-dry-run-windows`` and the dry run's record
   * - S5
     - A regular 20 um grid leaves about one channel in two without a group.
     - minor
     - Each channel and the strip take a line of groups on their centre line
       at a pitch of at most 20 um (five in each channel, four in the
       strip), laid out over two rows where the channel is narrow. The check
       requires each column's line and measures every logic cell's distance
       to a full group.
     - ``make spare-check-spares`` (case ``no_column``; farthest logic cell
       15.5 um in layout s31-01)
   * - S6
     - The Test section named the reset synchronizers as the only flops off
       the chains, so the chain check would fail on the spare flops or pass
       only by ignoring them.
     - minor
     - The Test section names the unused spare flops as the second
       exception, and the chain check counts them apart by name.
     - ``make spare-check-floorplan-cases`` (case ``unchained_flop``, a
       functional flop off its chain, must fail)
   * - R31-1
     - The spare stage may put a group up to 2 um from its grid point, and
       the section's farthest figures (18.9 um south, 19.6 um in the strip and
       channel V) leave no room for it, so a corner cell could be 20.9 to
       21.6 um from its group. The distance was not defined exactly.
     - serious
     - The distance is Manhattan from a logic cell's centre to the nearest
       edge of a full group's box (all 15 cells present, placed and tied),
       and the check measures it on every logic cell after placement, after
       the tree's repair and after routing. The group's box reaches about
       3.2 um either side of its point, more than the 2 um offset.
     - ``make spare-check-spares``, ``make spare-check-spares-cts``,
       ``make spare-check-spares-routed`` (farthest cell printed)
   * - R31-2
     - A used spare flop (SDFHx1) has no reset pin, so a new state bit keeps
       an unknown value through reset unless its D clears it, and the
       four-state reset check would show it.
     - serious
     - The rules for using a spare flop require its D to take the domain's
       synchronized reset from the group's gates, and the four-state reset
       check to run again on the changed netlist. Every clock gate opens
       while its domain's reset is asserted, so a gated leaf loads the clear.
     - Specification, section Release 3.1; ``make four-state`` on any change
       that uses a spare flop
   * - R31-3
     - A used spare flop spliced into a chain next to a flop of another
       clock gate can miss shift hold at FF, and a metal-only change has only
       the group's buffer and inverters to mend it. The rule left the place
       of a ``clk_ring`` bit unstated.
     - serious
     - The flop's chain neighbours come from the flops of the leaf that
       clocks it, hold at FF in shift is checked before routing, and a
       ``clk_ring`` bit joins chain 7 by the same rules.
     - Specification, section Release 3.1; sign-off hold in shift mode and
       the scan flush on any change that uses a spare flop
   * - R31-4
     - The change's sign-off list (frozen, equivalence, timing, routing,
       decks) is narrower than what the requirements ask of an ECO, which a
       functional change must follow (patch in ``eco/``, resynthesized
       netlist, its own configuration).
     - serious
     - A functional metal-only change is an ECO as the requirements state:
       RTL patch in ``eco/``, the resynthesized patched copy as the netlist
       that equivalence compares with, and a whole sign-off run with a
       ``[frozen]`` table. The dry run changes no function, so it is proved
       against the unchanged netlist, and its configuration also runs
       electrical beside the listed checks.
     - Specification, section Release 3.1; the dry run's record
   * - R31-5
     - NAND inputs are tied low and NOR inputs high, which are the
       controlling values, so a partly used NAND3 or NOR3 with an input left
       on its tie is stuck.
     - minor
     - The rule is that an unused input of a used spare moves to the tie
       that does not control the gate (high for NAND and AOI, low for NOR
       and OAI). Both ties are in the group, so the move is metal-only.
     - Specification, section Release 3.1; equivalence on the change
   * - R31-6
     - The requirements say that every cell serves the function and ask for
       full scan throughout, and release 3.1's 855 spare cells and 57 flops
       off the chains were not stated as a departure.
     - serious
     - The specification and the integration notes state the departure with
       its figures and its reason (late changes in metal alone), and the
       Test section names the spare flops as the second exception.
     - Specification, sections Test and Release 3.1; integration notes
   * - R31-7
     - The group's leakage (7.9 nW at TT) averaged in the Liberty's zero
       entries for VSS, so it was about half the kit's figure.
     - minor
     - The figure is taken over the VDD states only: about 15.8 nW a group
       and 0.9 uW for 57 groups at TT, 8.8 uW at SS.
     - Specification, section Release 3.1; sign-off power of release 3.1
   * - R31-8
     - The group mix cannot build a stall on a same-word compare in the
       pending read-modify-write, which needs about ten XNORs from several
       groups over 60 to 100 um inside a one-cycle loop.
     - serious
     - Not fixed: the groups serve small control fixes, and a wide compare in
       the pending loop would take a base-layer change. The specification
       states the limit and it is listed as a weakness.
     - Not covered (listed)
   * - R31-9
     - The tied-clock spare flops are unclocked registers to the timer, and
       the section did not say whether sign-off's constraint checks accept
       them.
     - minor
     - Sign-off's early run on the placed release 3.1 in CI and the whole
       run on the routed layout judge them.
     - ``make spare-early``, sign-off of release 3.1
   * - R31-10
     - The router also moves neighbouring wires, so the windows of an edit
       are more than those its nets cross, and a round that removes and
       restores fill would move fill.
     - minor
     - The dry run holds every other net as special wiring, keeps fill in
       place, takes the edited windows from a comparison of every wire and
       via with release 3.1, and runs further draws until each window is
       judged.
     - The dry run's record, with ``[frozen]`` base layers
