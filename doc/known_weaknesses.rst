Known weaknesses
================

Mysore-VLPI has nine releases. Releases 1.0 and 1.1 are signed off at
800 MHz and releases 2.0 and 3.0 to 3.3 at 1 GHz, while release 1.2 is open
on its leakage goal and release 3.4 on its goal of one resident event a
cycle. We list here what is closed for them and what stays open. Each open
item has its cause in a run record or in the documents.

Closed
------

- The specification, interface, review table and protocol models
  (``make model``) for all five releases.
- The full-size RTL and self-checking testbench, with twelve runs, coverage
  and mutants above their bars, throughput at 16, 32 and 48 queue entries, and
  BIST with a failing SRAM of each type, in the landing checks.
- Releases 1.0 and 1.1, signed off and released (runs signoff-05,
  release-1.0, signoff-06, release-1.1), and passed again in run signoff-08.
  Release 1.2 as recorded in run signoff-07.
- Release 2.0, with these parts:

  - the plan in the specification with its review (G1 to G4, and the ten
    cases GR1 to GR10 of a review of the section alone)
  - synthesis at 1.0 ns with every constraint, clock gates from one bit and
    RVT
  - the record of ``BIST_FAIL`` behind a gate of its own (the one RTL change,
    a patch in ``release-2.0/``)
  - the floorplan with release 1.0's outline, pins, SRAM placement and grid
  - placement, scan, tree, routing and GDS
  - the worst paths by family at each run, the SRAM margin at 1.5 times the
    typical view, and leakage by class at TT, SS and FF

- The hit latency worst case, with a hit probed while doorbell checks are
  pending (``make hit-latency``). The test was first seen to fail on a
  pipeline two cycles longer.
- The whole sign-off of release 2.0 in both modes at every corner, the
  release run, and its own checks. These are the floorplan and scan targets,
  Vt mix, insertion, port registers and clock slew, clock gating of the
  record, scan flush of all eight chains, four-state reset, hit latency, IR
  map, leakage and hand-off views. Each was seen to fail on a bad input, most
  of them as sign-off faults.
- Release 3.0 in the compact outline, with its plan in the specification and
  its reviews (C1 to C5, R3-1 to R3-9), its own floorplan, pins, band, bump
  sites, grid, tree, routing and GDS (run c3-02), the whole sign-off and the
  release run (runs signoff-09 and release-3.0), and its own checks: slot,
  pin order, keep-out on every layer, targets, scan flush, four-state reset,
  hit latency, clock gating of the record, drop at each site, SRAM margin and
  the IR map.
- Release 3.1, release 3.0 with 57 spare groups, with its plan in the
  specification and its reviews (S1 to S6, R31-1 to R31-10), the spare stage
  after global placement and release 3.0's stages unchanged (run s31-02), the
  spare check after placement, tree and routing with its four bad cases, the
  chain check with the spare flops counted apart, the whole sign-off and the
  release run (runs signoff-10 and release-3.1), release 3.0's own checks on
  it, and the dry run of a metal-only change with its own sign-off (run
  s31-dry-run).
- Release 3.0's open questions, answered on its build and release 3.1's (run
  s31-01): the worst drop comes from a gap in the grid over the tag SRAM, not
  from channel V; nets from an SRAM pin to the south logic would have moved
  every channel width by 0.16 to 0.76 um, and the routed widths stand; the
  first select stage's worst bank is configuration bank 1.
- Release 3.2, release 3.1 with six faults of the function mended by RTL
  patches, a test for each that fails on release 3.1's RTL and passes on
  release 3.2's, the resident rate and hit latency figures widened to clears,
  release 3.1's stages and own checks run anew (run s32-01), and the whole
  sign-off and the release run on its working build (runs s32-01-signoff and
  release-3.2).
- Release 3.3, release 3.2 with the read-modify-write queue at eight places
  with bit masks, so that resident clears to words with pending bits run at
  one a cycle over one bank, the pipeline model of the merging queue with
  five seeded faults, a test that fails on release 3.2's RTL at 0.558 a cycle
  and passes on release 3.3's, the resident figure taking that stream,
  release 3.2's stages and own checks run anew (run s33-01), and the whole
  sign-off and the release run on its working build (runs s33-01-signoff and
  release-3.3).
- Release 3.4, release 3.3 with the read-modify-write queue as a pool of
  sixteen places from which each pending bank takes its own oldest into a
  write stage of its own, the pipeline model of the per-bank grants with its
  seeded faults, five tests that fail on release 3.3's RTL, three of which
  pass on release 3.4's, the resident figure taking a stream over the banks in
  random order, release 3.3's stages and own checks run anew (run s34-01),
  and the whole sign-off on its working build, which stands open on the
  resident goal since that figure takes the one-bank stream too (runs
  s34-01-signoff-2 and s34-01-signoff-3).
- A clean-clone ``make signoff`` of all seven releases (run signoff-11, commit
  b82736a, 239 minutes): SIGNOFF PASS for releases 1.0, 1.1, 2.0, 3.0, 3.1
  and 3.2, release 1.2 open on its leakage goal as recorded, 98 of 98 steps,
  every recorded figure unchanged. Release 3.1's fault items, which failed in
  run signoff-10 before commit 7a42567, passed inside the one command.
- A plain ``make signoff``, with no arguments, of all nine releases on a
  clean clone (run signoff-12, commit 7e32d4e, 244 minutes): SIGNOFF PASS for
  releases 1.0, 1.1, 2.0 and 3.0 to 3.4, release 3.4 with the bench of that
  commit, release 1.2 open on its leakage goal
  as recorded, 142 of 142 steps, and the record check passed with every
  recorded figure matched in each of the nine sign-offs. Commit 483ddcb
  then kept the default run name to ``make signoff`` alone and added its
  landing check; the whole command was not run again for it.
- Hand-off views of all nine releases: GDS, abstract, netlists, SPEF per
  corner, Liberty and standalone SDC per mode and corner, and the scan chains;
  for releases 3.1 to 3.4 also the spare list.

Open
----

- Releases 1.0 to 3.1 carry the six faults that release 3.2 mends
  (specification, section Release 3.2): a recount result can overflow the
  virtual interrupt queue and lose a virtual interrupt, a cached page keeps
  its old doorbell INTID and pending table base after INV_VPE, resident
  clears to one pending bank run at 0.56 a cycle, a resident clear whose
  pending line is not cached takes up to 46 cycles, a RECOUNT of a
  non-resident vPE is answered while an older doorbell waits, and the west
  ports take a transfer at the second edge after ``rst_n`` falls and drop it.
  Releases 1.1 to 3.1 changed the RTL only for ``BIST_FAIL`` and its record,
  so all of them hold the same logic. The tests were run on release 3.1's
  RTL, where each fails (run s32-01).
- Releases 1.0 to 3.2 give every resident clear of a word that holds a
  pending bit a place of its own in the read-modify-write queue of four. A
  stream of such clears to one pending bank fills the queue, and issue stops
  for every event until it drains: 0.558 events a cycle on release 3.2's RTL
  (run s33-01). Release 3.3 mends it.
- Releases 1.0 to 3.3 take the next read-modify-write from the head of the
  queue alone and hold it while its bank is being written, so every place
  behind it waits, whatever bank it needs. With the banks in random order
  events run at about 0.8 a cycle (0.803 resident clears and 0.807
  non-resident events on release 3.3's RTL, run s34-01), and clears to more
  words of one bank than the queue holds stop issue too (0.901 with eight
  vPEs on one word index). Release 3.4 mends both.
- Release 3.4 misses the requirements' rates on two streams. Resident clears
  to random words of one pending bank run at 0.559 a cycle (test
  ``clear_one_bank_words``, seed 1, and 0.546 to 0.560 on seeds 1 to 4)
  against one event a cycle on resident hits. Non-resident events spread at
  random over two banks run at 0.964 a cycle (``event_two_banks``, 0.961 to
  0.975) against the one a cycle that one every two cycles per bank gives.
  A single-port bank without bit writes takes one word's read-modify-write
  every two cycles. Resident clears to random words of one bank run at 0.559
  because the sixteen places hold too few of the bank's words for clears to
  merge into: a clear that finds a queued clear of its word joins it at no
  cost to the bank, and one a cycle needs such a clear queued in at least
  half of the bank's words in use, 64 for four pages and 128 for eight.
  Clears from four vPEs ran at 1.000 a cycle on 16 words of one bank, 0.989
  on 20 and 0.821 on 32 (a copy of the test, seed 1, run s34-01). Two banks
  at random are each asked their full rate, and a bank left idle while the
  other's backlog fills the pool loses cycles that no finite queue can win
  back.
  Both tests stay in and fail, and ``make banks-before-after`` requires them
  to. Sign-off's resident figure takes the one-bank stream (0.559, run
  s34-01-signoff-2), so its goal of one a cycle fails and stands on the
  pending list, and release 3.4 is not signed off. ``make banks-throughput``
  prints that figure as a listed miss and does not count it.
- A resident clear whose pending line is not cached issues a second time once
  the line has been read, which takes one issue cycle. A stream of resident
  hits that follows such clears without a SYNC loses a cycle for each (0.997
  a cycle after two such clears, run s32-01).
- The six tests of the mended faults run in ``make fix-before-after``,
  release 3.3's test in ``make clear-before-after`` and release 3.4's five in
  ``make banks-before-after``, not in sign-off's bench, which takes at most
  12 runs and has 12. Sign-off's coverage and mutant figures of releases 3.2
  to 3.4 therefore come from the twelve runs alone, and sign-off sees the
  streams of releases 3.3 and 3.4 only through the resident figure.
- No test of release 3.4 catches a command that stops waiting for the
  read-modify-write queue on its own, nor does release 3.3's: the queue
  drains before a recount reaches the words concerned. With the queue also
  slowed to one issue in eight cycles, four of the five tests caught it.
- Release 3.4's bench reaches places 0 to 14 of the pool with the sweeps of
  the ``bank`` run, and place 15 only in the ``models`` run while a recount
  holds a bank, so a fault of place 15 in the bypass compare would go unseen.
  The one-word streams that check the bypass's rate use places 0 and 1
  alone. The sweeps rely on a bank granting at once and on the two sets of a
  pair staying back to back.
- The bench's steady-rate measure of the bank figure reads 0.500 on release
  3.4 with one bank cycle in 63 lost, so ``make banks-throughput`` takes one
  cycle in seven for its bad case (0.429).
- In release 3.4 a doorbell check gets a bank cycle only when no event needs
  it, as before, but events now keep the banks busier. During a long
  non-resident stream that keeps its banks full the doorbells wait for its
  end, and each answers more sets: the first stream of ``event_two_banks``
  rang 21 doorbells against 201 on release 3.3's RTL, and that of
  ``event_random_banks`` 169 against 217 (seed 1, run s34-01). No
  requirement sets a doorbell latency.
- Release 3.4's shift-mode timing models give ``its_evt_valid``,
  ``its_evt_data[13]`` and ``its_evt_data[47]`` setup arcs 5.0 to 8.7 ps
  above the block's own timing in the same session. The model writer does so
  only with ``scan_en`` held at 1, and the block's timing finds no path that
  long, so the models are pessimistic there. The views check allows these
  arcs up to 10 ps above the flat times and refuses them below.
- The test ``clear_pending_bank_rate`` passes at 0.9995 a cycle and above,
  as ``clear_bank_rate`` does, so one lost cycle in its window of 2,000 is
  not seen.
- Release 3.2's six directed tests build their failure messages from a
  concatenation inside ``$sformatf``, which the sign-off bench's simulator
  prints garbled. Their verdicts are right, and the messages print in full
  under ``make fix-before-after``.
- Release 3.3 places at 69.2% of its core, 1.2 points above release 3.2 in
  the same outline. The floorplan check holds it to 68.2%, derived from its
  netlist as release 3.0's 66.6% was, within 2 points. Release 3.4 places at
  74.3% and routes at 75.4%, held to 72.6% derived the same way.
- Release 3.0 starts at 61.5% utilization (cells and SRAM outlines over the
  core), against the requirements' 53% at RTL freeze. The outline is set by
  the quadrant's slot and the area goal instead, a departure that the
  specification states (section Release 3.0).
- Release 3.0's worst drop (1.24% VDD and 1.41% VSS at the workload, run
  signoff-09, against release 2.0's 0.79% and 0.82%) lies 1.3 um above the
  tag SRAM, where one M5 strap a rail serves 8.9 um of rows and the logic
  grid's M6 straps stop at the SRAM's halo (run s31-01). Release 3.1 shares
  it on VSS (1.02%, 7.15 mV there); the gap stays, since the grid is release
  3.0's.
- The bump source generator takes every M9 strap whose centre line lies
  under a pad, so one of the three straps under each 16 um pad counts though
  it lies 0.8 um past the pad's edge (review case R3-7). The drop figures of
  every release rest on that.
- Release 3.0's channel widths were derived without the nets from an SRAM
  pin straight to the south logic (review case R3-2). Counted now, they would
  have moved every width by 0.16 to 0.76 um (channel B most, 23.004 against
  22.248 um); the routed layouts of releases 3.0 and 3.1 have no violation,
  so the widths stand.
- Release 3.1's spare groups serve small control fixes. A stall on a
  same-word compare in the pending read-modify-write needs about ten XNORs
  from several groups inside a one-cycle loop, and would take a base-layer
  change (review case R31-8). The dry run used no spare flop, so the rules
  for a flop's clock, chain, scan enable and reset are written, not tried.
- Release 3.1's spares cost 612 more hold buffers after the tree (1,461
  against 849) and 20 ps of insertion delay (289.2 ps, 11 ps under the limit
  of 300 ps, run s31-02). Its pending read-modify-write misses by 17.8 ps at
  1.5 times the SRAM view, against release 3.0's +4.6 ps, a report and not a
  limit. Release 3.2's misses by 51.1 ps there (run s32-01) and release
  3.3's by 1.6 ps (run s33-01), both worst from pending bank 0 to bank 2.
  Release 3.4's holds by 23.0 ps, worst from a queue place to pending bank
  0's address (run s34-01).
- Release 3.2's setup at SS is +26.8 ps (run s32-01-signoff), 32 ps less than
  release 3.1's, with the east input ``rd_virq_ready`` the worst end.
  Release 3.3's is +40.4 ps, and its hold at FF +8.3 ps, 1.1 ps less than
  release 3.2's (run s33-01-signoff).
- No bump of release 3.0 lies over the monitor's keep-out. The quadrant must
  feed the monitor from outside the block, and no check of the block can show
  that it does (review case R3-4); the integration notes say so.
- The DRC samples of releases 3.0 to 3.4 cover 66 of the die's 330
  windows, and the rest are not judged. The dry run's one edited window was
  left out of its first draw and judged by the draw of seed 1.
- Release 3.0's SRAM margin (+4.6 ps on the pending read-modify-write at 1.5
  times the view) rests on the same typical-only views as release 2.0's.
- Release 2.0's SRAM paths rest on typical-only views with the 10% derate.
  Timed with the SRAMs at 1.5 times the view, the pending read-modify-write
  misses by 33.4 ps (``make 1g-sram-margin``). It holds to about 1.37 times
  (review case GR1). No SS view exists to settle it.
- Release 2.0 keeps 2,357 of its 12,387 enable flops on a free clock with a
  hold multiplexer, as synthesis decides (``make 1g-clock-gating``). These are
  flags set and cleared bit by bit (valid, dirty, fill, LRU, the recount's
  word lists) and registers whose enable is late or untimed (the ring crossing
  words among them). Every register word that synthesis can gate is gated, and
  the ``BIST_FAIL`` record always.
- Release 2.0's setup is +48.3 ps at SS (run signoff-08), with the east and
  west inputs and the pending write stage within 60 ps in the flow's timing.
- Release 1.2 misses its leakage goal with 1.539 mW at TT against 0.792 mW,
  half of release 1.1's (run signoff-07). The SRAMs' Liberty leakage
  (1.418 mW, typical only) is beyond any swap. The goal stays in the pending
  list (``tb/pending``), and release 1.2 is not released.
- Release 1.2 leaves setup at +67.7 ps at SS (run signoff-07), near its
  62.5 ps guard band.
- The SRAMs' Liberty leakage (1.418 mW) is counted on top of the limits' SRAM
  power when active in every release's power figure, which may count it twice.
  It is left so that the releases' figures stay comparable.
- Three mutants survive of 30 and two of 20 in control on release 2.0's copy,
  the same as on release 1.1's (none in the changed record). The reasons come
  from reading the RTL and are given in the verification note. They are not
  proofs.
- The hit latency is 5 cycles, and 6 with the slip, against a limit of 7, so
  a hit path one stage longer would still pass (review case GR10).
- The instance count, 64,989 routed in release 2.0 (run signoff-08), is above
  the plan's estimate of 48,000, though inside the limit of 96,000.
- Hits behind a parked miss are bounded by the 15 free queue entries (review
  case AR1).
- The ECO of release 1.1 names the registers whose input logic the patch
  changes from reading the patch, and only equivalence shows the list
  complete. Its 41 new flops are ungated and see up to 47.7 ps of clock slew
  (run release-1.1).
- The clock trunks have double spacing but not double width, because M5 and M6
  have no vias that wide.
- Power and IR drop rest on typical-only SRAM views and leave out glitch
  power, so they are estimates. The DRC deck does not judge the markers in the
  rules that stock ASAP7 blocks also break.
- ``BIST_FAIL`` keeps the first failure only. The four-state check covers
  power-up, a burst, a drain and the exit from scan, not every reset offset.
  The scan flush runs without cell delays.
- The three corners' SPEF files hold the same wires, since ASAP7 has one set
  of extraction rules. The shift-mode standalone constraints leave the clock
  gates' test enables unknown, so that plain OpenSTA times the registers
  behind them.
- Sign-off's DRC deck judges 77 of the die's 384 windows, its sample for a die
  of this size, in the release run too. Three more draws (``--seed`` 2, 3 and
  4) found 0 violations. With the first they cover about 150 windows (see the
  record of run release-2.0), and the rest are not judged.
- The IR map has no sign-off fault item, because sign-off plants its faults
  before its own run folder holds a report. Instead, ``make 1g-ir-map`` first
  refuses a run folder without drop figures.
