# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

![Release 3.4 layout](doc/layout.png)

*Routed layout of release 3.4 (run s34-01): release 3.0's outline, SRAM band along the north edge, grid and pins, with each of the 57 spare groups marked at its flop.*

## Release 3.4

Release 3.4 is release 3.3 (release 3.1's implementation at 1.0 ns at SS
0.63 V 100 C, in the 214.164 x 144.72 um outline with 57 spare groups, the
function mended and resident clears merged in the pending queue) with the
four pending banks served apart. In releases 1.0 to 3.3 the next pending
read-modify-write came from the head of the queue alone and waited while its
bank was written, so with the banks in random order events ran at about 0.8
a cycle. Release 3.4's queue is a pool of sixteen places from which each
bank takes its own oldest, each into a write stage of its own. It is built
anew from synthesis in release 3.3's implementation and replaces it in
place, with the same abstract and timing models of its own. It is not
signed off: its sign-off stands SIGNOFF OPEN on the goal of one resident
event a cycle alone, since the resident figure takes resident clears to
random words of one pending bank, 0.559 a cycle (run s34-01-signoff-2).
Limits are the compact configuration's locked limits, the requirements'
rates and the project's own targets. Two streams miss the requirements'
rates and stay listed as misses.

| Target | Limit | Release 3.3 | Release 3.4 | Run |
|---|---|---|---|---|
| resident clears, banks in random order | one a cycle, the test failing before the mend | 0.803 | 1.000 | s34-01 |
| non-resident events, four banks in random order | one every two cycles a bank, up to one a cycle | 0.807 | 1.000 | s34-01 |
| resident clears from eight vPEs to one word index | one a cycle | 0.901 | 1.000 | s34-01 |
| resident clears to random words of one bank | one a cycle | 0.518 | **missed: 0.559** | s34-01 |
| non-resident events, two banks in random order | one every two cycles a bank, so one a cycle | 0.671 | **missed: 0.964** | s34-01 |
| resident, bank, recount rates (sign-off's figures) | 1.0, 0.5, 1.0 a cycle | 0.521 with the one-bank stream, 0.5, 1.0 | **missed: 0.559** with the one-bank stream, 0.5, 1.0 | s34-01-signoff-2, s34-01-checks-2 |
| hit latency | at most 7 cycles | 5 (6 with the slip) | 5 (6 with the slip) | s34-01-signoff, s34-01 |
| die area | at most 31,000 um2, in the slot | 30,994 um2 | the same, abstract byte for byte | s34-01-signoff |
| setup, SS, func (1.0 ns) / shift | 0 or better | +40.4 / +537.9 ps | +40.9 / +522.0 ps | s34-01-signoff |
| hold, FF / SS / TT | 0 or better, at least +7.0 ps at FF | +8.3 / +28.0 / +14.5 ps | +9.1 / +26.3 / +16.7 ps | s34-01-signoff |
| power at the workload, TT | none | 42.32 mW | 44.34 mW | s34-01-signoff |
| static IR drop | at most 2.4% | 1.16% VDD, 1.29% VSS | 1.16% VDD, 0.96% VSS | s34-01-signoff |
| top signal layer | M7 | M7 | M7 | s34-01-signoff |
| cells | at most 96,000 | 60,689 synthesized, 69,918 routed | 70,394, 81,654 | s34-01-signoff |
| placed utilization | release 3.0's 66.6%, with the added cells, within 2 points | 69.2% against 68.2% | 74.3% against 72.6% | s34-01 |
| DRC, router violations | 0 | 0 (66 of 330 windows), 0 | 0 (66 of 330 windows), 0 | s34-01-signoff |
| coverage, lines / branches; mutants, all / control | at least 90%; 85% / 70% | 98.9 / 98.2%; 27 of 30 / 18 of 20 | 98.9 / 98.3%; 28 of 30 / 19 of 20 | s34-01-signoff-2 |
| spare groups | all in place, tied, open; a full group within 20 um of every logic cell | 57 groups, farthest cell 15.4 um | 57 groups, farthest cell 15.6 um | s34-01 |
| clock insertion, SS | at most 300 ps | 264.1 ps | 288.9 ps | s34-01 |
| clock slew, worst corner | at most 60 ps | 38.1 ps | 39.2 ps | s34-01 |
| port registers from the mean arrival | at most 50 ps | 16.7 ps | 10.4 ps | s34-01 |
| SLVT share | at most 28% | 4.4% | 4.7% | s34-01 |
| keep-out, pins, chains, record gating | as release 3.0 | met | met | s34-01 |
| SRAM margin at 1.5 times the view | a report | -1.6 ps | +23.0 ps | s34-01 |

Release 3.3's column is from runs s33-01-signoff, s33-01 and release-3.3,
except the figures of the new streams, which are release 3.4's testbench on
release 3.3's RTL (runs s34-01 and s34-01-checks-2, seed 1). The [IR map](doc/ir_map.png) is from
run s34-01-signoff; release 3.3's [IR map](doc/ir_map_3.3.png) and
[layout](doc/layout_3.3.png) are from runs s33-01-signoff and s33-01, release
3.2's [IR map](doc/ir_map_3.2.png) and [layout](doc/layout_3.2.png) from runs
s32-01-signoff and s32-01, release 3.1's [IR map](doc/ir_map_3.1.png) and
[layout](doc/layout_3.1.png) from runs signoff-10 and s31-02, and release
3.0's [IR map](doc/ir_map_3.0.png) and [layout](doc/layout_3.0.png) from run
signoff-09.

## Releases

| Release | What it is | Commit | Configuration | State | Run |
|---|---|---|---|---|---|
| 1.0 | the block at 800 MHz | d27b8b1 | `mysore_vlpi` | signed off and released at 800 MHz | signoff-05, release-1.0, signoff-08 |
| 1.1 | release 1.0 with `BIST_FAIL` added as an ECO | 3fd1bef | `mysore_vlpi_eco` | signed off and released at 800 MHz | signoff-06, release-1.1, signoff-08 |
| 1.2 | release 1.1 with cells swapped to a higher threshold voltage | b3346e4 | `mysore_vlpi_vt` | SIGNOFF OPEN on its leakage goal alone, not released | signoff-07, signoff-08 |
| 2.0 | the 1 GHz speed grade, release 1.1's function in release 1.0's outline | 7e6974c | `mysore_vlpi_1g` | signed off and released at 1 GHz | signoff-08, release-2.0 |
| 3.0 | release 2.0 in a 3:2 outline of 30,994 um2 | 92a9c6c | `mysore_vlpi_compact` | signed off and released at 1 GHz, passed again | signoff-09, release-3.0, signoff-10 |
| 3.1 | release 3.0 with spare cells for metal-only changes | 7a42567 | `mysore_vlpi_spare` | signed off and released at 1 GHz | signoff-10, release-3.1, signoff-11 |
| 3.2 | release 3.1 with six faults of the function mended | 6323803 | `mysore_vlpi_fix` | signed off and released at 1 GHz | s32-01-signoff, release-3.2, signoff-11 |
| 3.3 | release 3.2 with resident clears to pending words at one a cycle | 252b391 | `mysore_vlpi_clear` | signed off and released at 1 GHz, passed again | s33-01-signoff, release-3.3, signoff-12 |
| 3.4 | release 3.3 with the pending banks served apart | cd14c3a | `mysore_vlpi_banks` | SIGNOFF OPEN on its resident rate goal alone, not signed off | s34-01-signoff-2, s34-01-signoff-3 |

Releases 1.0 to 3.1 carry the six faults that release 3.2 mends, since their
RTL is the same in the logic concerned, releases 1.0 to 3.2 carry the
slow resident clears to pending words that release 3.3 mends, and releases
1.0 to 3.3 the wait behind the queue's head that release 3.4 mends. A plain
`make signoff` on a clean clone of commit 7e32d4e (run signoff-12, 244
minutes) built all nine releases, with 142 of 142 steps passing and every
recorded figure matched by the record check. Its verdicts still stand for
releases 1.0 to 3.3: SIGNOFF PASS, and SIGNOFF OPEN for release 1.2 on its
leakage goal. Release 3.4's verdict is that of runs s34-01-signoff-2 and
s34-01-signoff-3 on its rebuilt layout, with the bench of commit cd14c3a.
The whole command was not run again on commit 483ddcb or later. The figures of each
release, with its targets and results, are in [Releases](doc/releases.rst).

## Open

- Releases 1.0 to 3.1 carry six faults of the function, two of which lose or
  misdirect data (a lost virtual interrupt, stale doorbell INTID and pending
  table base after INV_VPE). Release 3.2 mends them.
- Releases 1.0 to 3.2 run resident clears to words that hold pending bits at
  0.56 a cycle when they stream to one pending bank. Release 3.3 mends it.
- Releases 1.0 to 3.3 run events with the pending banks in random order at
  about 0.8 a cycle, and resident clears from eight vPEs to one word index
  at 0.90. Release 3.4 mends both.
- Release 3.4 misses the requirements' rates on two streams: resident clears
  to random words of one pending bank run at 0.559 a cycle, and non-resident
  events spread at random over two banks at 0.964 (run s34-01). Resident
  clears to random words of one bank run at 0.559 because the sixteen places
  hold too few of the bank's words for clears to merge into: one a cycle
  needs a queued clear in at least half of the bank's words in use, 64 for
  four pages and 128 for eight. Non-resident events over two banks ask each
  bank for its full rate, and a single-port bank without bit writes takes
  one word's read-modify-write every two cycles, so no queue lifts that
  stream. Their tests stay in as failing tests. Sign-off's resident figure
  takes the one-bank stream, so release 3.4 stands SIGNOFF OPEN on the goal
  of one resident event a cycle (run s34-01-signoff-2).
- A resident clear whose pending line is not cached issues a second time,
  which costs a stream behind it one cycle.
- The tests of the mended faults run in `make fix-before-after`,
  `make clear-before-after` and `make banks-before-after`, in the landing
  checks and in `make signoff`, and not in sign-off's bench, which takes at
  most 12 runs and has 12. Sign-off sees the streams of releases 3.3 and 3.4
  through the resident figure.
- In release 3.4 doorbell checks wait for bank cycles that no event needs,
  so a long non-resident stream delays its doorbells to its end.
- Release 3.4's shift-mode timing models take three west inputs 5.0 to 8.7
  ps later to set up than the block's own timing does; the views check
  allows up to 10 ps there.
- Releases 3.0 to 3.4 start at 61.5% utilization, above the requirements'
  53%, as their outline is set by the slot and the area goal. No bump of the
  block feeds the monitor, which the quadrant must feed from outside.
- Releases 2.0 to 3.4 rest on typical-only SRAM views. At 1.5 times the view
  the pending read-modify-write misses by 33.4 ps in release 2.0, 17.8 ps in
  release 3.1, 51.1 ps in release 3.2 and 1.6 ps in release 3.3, and holds by
  4.6 ps in release 3.0 and 23.0 ps in release 3.4.
- Release 3.4 places at 74.3% in release 3.0's outline, 5.1 points above
  release 3.3, since its queue pool and bank write stages add 1,352
  registers and 9,705 cells.
- The spares of releases 3.1 to 3.4 serve small control fixes: a wide
  compare inside the pending read-modify-write loop would need a base-layer
  change. The dry run used no spare flop.
- Release 1.2 misses its leakage goal with 1.539 mW at TT against 0.792 mW
  (run signoff-07), so it is not released.
- Release 1.1's ECO relies on equivalence alone to show that its list of
  changed registers is complete.

Every open item and known weakness, with its cause, is listed in
[Known weaknesses](doc/known_weaknesses.rst).

## Building and sign-off

The test command is `make ci`, which CI runs on every landing.

The tools that synthesize, place and route, simulate and check equivalence
are installed and described, with their versions, in
[Tools](tools/README.rst). The flow also needs OpenROAD-flow-scripts with its
ASAP7 platform (`FLOW_HOME`), OpenROAD, ImageMagick for the picture,
Verilator, and Python 3 with NumPy and KLayout. It needs the `signoff` command
too, which is the project's sign-off. A release counts as signed off only when
`signoff` gives SIGNOFF PASS.

- [Using the repository](doc/usage.rst): the make targets, how to run
  sign-off, and the layout of the repository
- [Releases](doc/releases.rst)
- [Known weaknesses](doc/known_weaknesses.rst)
- [Design specification](doc/spec.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst)
- [Protocol models](doc/protocol_models.rst)
- [Integration notes](doc/integration.rst)

Release 3.4's figures are from commit 2f8a9db (runs s34-01, s34-01-signoff and release-3.4), its resident figure and coverage and mutant figures from commit cd14c3a on the same layout rebuilt byte for byte (runs s34-01-signoff-2, s34-01-signoff-3 and s34-01-checks-2), release 3.3's from commit 252b391 (runs s33-01, s33-01-signoff and release-3.3), release 3.2's from commit 6323803 (runs s32-01, s32-01-signoff and release-3.2) and were made again from commit b82736a (run signoff-11), release 3.1's from commit 1c8f465 (runs s31-02, s31-dry-run and signoff-10) and commit 7a42567 (run release-3.1), and release 3.0's from commit 92a9c6c (runs c3-02 and signoff-09). The recorded figures of all nine releases were made again, each equal to its record, from commit 7e32d4e (run signoff-12), before release 3.4's resident figure took the one-bank stream.
