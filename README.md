# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

![Release 3.3 layout](doc/layout.png)

*Routed layout of release 3.3 (run s33-01): release 3.0's outline, SRAM band along the north edge, grid and pins, with each of the 57 spare groups marked at its flop.*

## Release 3.3

Release 3.3 is release 3.2 (release 3.1's implementation at 1.0 ns at SS
0.63 V 100 C, in the 214.164 x 144.72 um outline with 57 spare groups, and
six faults of the function mended) with resident clears to words that hold
pending bits brought to one a cycle. In releases 1.0 to 3.2 each such clear
took a place of its own in the pending read-modify-write queue of four, a
bank takes one every two cycles, and a stream of them to one bank stopped
issue for every event (0.56 events a cycle). Release 3.3's queue has eight
places, each with a bit mask, and a clear merges into a queued clear of its
word. It is built anew from synthesis in release 3.2's implementation and
replaces it in place, with the same abstract and timing models of its own.
It is signed off (runs s33-01-signoff and release-3.3). Limits are the
compact configuration's locked limits and the project's own targets.

| Target | Limit | Release 3.2 | Release 3.3 | Run |
|---|---|---|---|---|
| resident clears to pending words over one bank | one a cycle, and a test failing before the mend | 0.558 a cycle | 1.000; the test fails on release 3.2 and passes | s33-01 |
| resident, bank, recount rates | 1.0, 0.5, 1.0 a cycle | 0.565 with the new stream, 0.5, 1.0 | 1.0, 0.5, 1.0 | s33-01-signoff, s33-01 |
| hit latency | at most 7 cycles | 5 (6 with the slip) | 5 (6 with the slip) | s33-01-signoff, s33-01 |
| die area | at most 31,000 um2, in the slot | 30,994 um2 | the same, abstract byte for byte | s33-01-signoff |
| setup, SS, func (1.0 ns) / shift | 0 or better | +26.8 / +503.5 ps | +40.4 / +537.9 ps | s33-01-signoff |
| hold, FF / SS / TT | 0 or better, at least +7.0 ps at FF | +9.4 / +30.7 / +18.6 ps | +8.3 / +28.0 / +14.5 ps | s33-01-signoff |
| power at the workload, TT | none | 41.85 mW | 42.32 mW | s33-01-signoff |
| static IR drop | at most 2.4% | 1.04% VDD, 1.19% VSS | 1.16% VDD, 1.29% VSS | s33-01-signoff |
| top signal layer | M7 | M7 | M7 | s33-01-signoff |
| cells | at most 96,000 | 58,359 synthesized, 67,153 routed | 60,689, 69,918 | s33-01-signoff |
| placed utilization | release 3.0's 66.6%, with the added cells, within 2 points | 68.0% | 69.2% against 68.2% | s33-01 |
| DRC, router violations | 0 | 0 (66 of 330 windows), 0 | 0 (66 of 330 windows), 0 | s33-01-signoff |
| coverage, lines / branches; mutants, all / control | at least 90%; 85% / 70% | 99.0 / 98.3%; 27 of 30 / 18 of 20 | 98.9 / 98.2%; 27 of 30 / 18 of 20 | s33-01-signoff |
| spare groups | all in place, tied, open; a full group within 20 um of every logic cell | 57 groups, farthest cell 15.6 um | 57 groups, farthest cell 15.4 um | s33-01 |
| clock insertion, SS | at most 300 ps | 276.1 ps | 264.1 ps | s33-01 |
| clock slew, worst corner | at most 60 ps | 47.1 ps | 38.1 ps | s33-01 |
| port registers from the mean arrival | at most 50 ps | 19.2 ps | 16.7 ps | s33-01 |
| SLVT share | at most 28% | 3.8% | 4.4% | s33-01 |
| keep-out, pins, chains, record gating | as release 3.0 | met | met | s33-01 |
| SRAM margin at 1.5 times the view | a report | -51.1 ps | -1.6 ps | s33-01 |

Release 3.2's column is from runs s32-01-signoff, s32-01 and release-3.2,
except the figures of the new stream, which are release 3.3's testbench on
release 3.2's RTL (run s33-01). The [IR map](doc/ir_map.png) is from run
s33-01-signoff; release 3.2's [IR map](doc/ir_map_3.2.png) and
[layout](doc/layout_3.2.png) are from runs s32-01-signoff and s32-01, release
3.1's [IR map](doc/ir_map_3.1.png) and [layout](doc/layout_3.1.png) from runs
signoff-10 and s31-02, and release 3.0's [IR map](doc/ir_map_3.0.png) and
[layout](doc/layout_3.0.png) from run signoff-09.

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
| 3.3 | release 3.2 with resident clears to pending words at one a cycle | 252b391 | `mysore_vlpi_clear` | signed off and released at 1 GHz | s33-01-signoff, release-3.3 |

Releases 1.0 to 3.1 carry the six faults that release 3.2 mends, since their
RTL is the same in the logic concerned, and releases 1.0 to 3.2 carry the
slow resident clears to pending words that release 3.3 mends. A clean-clone `make signoff` of
commit b82736a (run signoff-11) built all seven releases and gave SIGNOFF PASS
for each but release 1.2, open on its leakage goal as recorded, with 98 of 98
steps passing and every recorded figure unchanged. The figures of each
release, with its targets and results, are in [Releases](doc/releases.rst).

## Open

- Releases 1.0 to 3.1 carry six faults of the function, two of which lose or
  misdirect data (a lost virtual interrupt, stale doorbell INTID and pending
  table base after INV_VPE). Release 3.2 mends them.
- Releases 1.0 to 3.2 run resident clears to words that hold pending bits at
  0.56 a cycle when they stream to one pending bank. Release 3.3 mends it.
- In release 3.3 such clears keep one a cycle while they fall on at most four
  words of one bank at a time (five read 1.000, six 0.985 and eight 0.906, run
  s33-01). Clears spread over more words of one bank are bounded by the bank's
  single port, which takes one word's read-modify-write every two cycles.
- A resident clear whose pending line is not cached issues a second time,
  which costs a stream behind it one cycle.
- The tests of the mended faults run in `make fix-before-after` and
  `make clear-before-after`, in the landing checks and in `make signoff`, and
  not in sign-off's bench, which takes at most 12 runs and has 12. Sign-off
  sees release 3.3's stream through the resident figure.
- Releases 3.0 to 3.3 start at 61.5% utilization, above the requirements'
  53%, as their outline is set by the slot and the area goal. No bump of the
  block feeds the monitor, which the quadrant must feed from outside.
- Releases 2.0 to 3.3 rest on typical-only SRAM views. At 1.5 times the view
  the pending read-modify-write misses by 33.4 ps in release 2.0, 17.8 ps in
  release 3.1, 51.1 ps in release 3.2 and 1.6 ps in release 3.3, and holds by
  4.6 ps in release 3.0.
- Release 3.3 places at 69.2% in release 3.0's outline, 1.2 points above
  release 3.2, since its queue's masks add 539 registers.
- The spares of releases 3.1 to 3.3 serve small control fixes: a wide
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

Release 3.3's figures are from commit 252b391 (runs s33-01, s33-01-signoff and release-3.3), release 3.2's from commit 6323803 (runs s32-01, s32-01-signoff and release-3.2) and were made again from commit b82736a (run signoff-11), release 3.1's from commit 1c8f465 (runs s31-02, s31-dry-run and signoff-10) and commit 7a42567 (run release-3.1), and release 3.0's from commit 92a9c6c (runs c3-02 and signoff-09).
