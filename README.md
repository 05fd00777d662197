# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

![Release 3.2 layout](doc/layout_3.2.png)

*Routed layout of release 3.2 (run s32-01): release 3.0's outline, SRAM band along the north edge, grid and pins, with each of the 57 spare groups marked at its flop.*

## Release 3.2

Release 3.2 is release 3.1 (release 2.0's function at 1.0 ns at SS 0.63 V
100 C, in the 214.164 x 144.72 um outline, with 57 groups of spare cells)
with six faults of the function mended: a recount result that could overflow
the virtual interrupt queue, page copies of the vPE entry that INV_VPE left
stale, resident clears that ran at 0.56 a cycle to one pending bank and waited
for an uncached pending line, a non-resident RECOUNT answered before older
doorbells, and west ports open at the second edge after `rst_n` fell. It is
built anew from synthesis in release 3.1's implementation and replaces it in
place, with the same abstract and timing models of its own. It is signed off
(runs s32-01-signoff and release-3.2). Limits are the compact configuration's
locked limits and the project's own targets.

| Target | Limit | Release 3.1 | Release 3.2 | Run |
|---|---|---|---|---|
| faults of the function | a test for each, failing before the mend | six present | six mended; each test fails on release 3.1 and passes | s32-01 |
| die area | at most 31,000 um2, in the slot | 30,994 um2 | the same, abstract byte for byte | s32-01-signoff |
| setup, SS, func (1.0 ns) / shift | 0 or better | +58.9 / +424.1 ps | +26.8 / +503.5 ps | s32-01-signoff |
| hold, FF / SS / TT | 0 or better, at least +7.0 ps at FF | +9.3 / +27.8 / +17.2 ps | +9.4 / +30.7 / +18.6 ps | s32-01-signoff |
| power at the workload, TT | none | 41.12 mW | 41.85 mW | s32-01-signoff |
| static IR drop | at most 2.4% | 1.11% VDD, 1.02% VSS | 1.04% VDD, 1.19% VSS | s32-01-signoff |
| top signal layer | M7 | M7 | M7 | s32-01-signoff |
| cells | at most 96,000 | 56,949 synthesized, 66,306 routed | 58,359, 67,153 | s32-01-signoff |
| hit latency | at most 7 cycles | 5 for sets, 45 for a clear whose line is not cached | 5 (6 with the slip), clears included | s32-01-signoff, s32-01 |
| resident, bank, recount rates | 1.0, 0.5, 1.0 a cycle | 0.565 with clears to one bank, 0.5, 1.0 | 1.0 with clears, 0.5, 1.0 | s32-01-signoff, s32-01 |
| DRC, router violations | 0 | 0 (66 of 330 windows), 0 | 0 (66 of 330 windows), 0 | s32-01-signoff |
| coverage, lines / branches; mutants, all / control | at least 90%; 85% / 70% | 98.6 / 97.9%; 27 of 30 / 18 of 20 | 99.0 / 98.3%; 27 of 30 / 18 of 20 | s32-01-signoff |
| spare groups | all in place, tied, open; a full group within 20 um of every logic cell | 57 groups, farthest cell 15.5 um | 57 groups, farthest cell 15.6 um | s32-01 |
| clock insertion, SS | at most 300 ps | 289.2 ps | 276.1 ps | s32-01 |
| clock slew, worst corner | at most 60 ps | 46.1 ps | 47.1 ps | s32-01 |
| port registers from the mean arrival | at most 50 ps | 13.8 ps | 19.2 ps | s32-01 |
| SLVT share | at most 28% | 4.0% | 3.8% | s32-01 |
| keep-out, pins, chains, record gating | as release 3.0 | met | met | s32-01 |
| SRAM margin at 1.5 times the view | a report | -17.8 ps | -51.1 ps | s32-01 |

Release 3.1's column is from runs signoff-10, s31-02 and release-3.1, except
the function figures, which are release 3.2's testbench on release 3.1's RTL
(run s32-01). The [IR map](doc/ir_map_3.2.png) is from run s32-01-signoff;
release 3.1's [IR map](doc/ir_map_3.1.png) and [layout](doc/layout_3.1.png)
are from runs signoff-10 and s31-02, and release 3.0's
[IR map](doc/ir_map_3.0.png) and [layout](doc/layout_3.0.png) from run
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

Releases 1.0 to 3.1 carry the six faults that release 3.2 mends, since their
RTL is the same in the logic concerned. A clean-clone `make signoff` of
commit b82736a (run signoff-11) built all seven releases and gave SIGNOFF PASS
for each but release 1.2, open on its leakage goal as recorded, with 98 of 98
steps passing and every recorded figure unchanged. The figures of each
release, with its targets and results, are in [Releases](doc/releases.rst).

## Open

- Releases 1.0 to 3.1 carry six faults of the function, two of which lose or
  misdirect data (a lost virtual interrupt, stale doorbell INTID and pending
  table base after INV_VPE). Release 3.2 mends them.
- A resident clear of a word that holds a pending bit still takes a pending
  read-modify-write, so such clears run at one every two cycles to one bank
  (by reasoning, not measured). A clear whose pending line is not cached
  issues a second time, which costs a stream behind it one cycle.
- The six tests of the mended faults run in `make fix-before-after`, in the
  landing checks and in `make signoff`, and not in sign-off's bench, which
  takes at most 12 runs and has 12.
- Releases 3.0 to 3.2 start at 61.5% utilization, above the requirements'
  53%, as their outline is set by the slot and the area goal. No bump of the
  block feeds the monitor, which the quadrant must feed from outside.
- Releases 2.0 to 3.2 rest on typical-only SRAM views. At 1.5 times the view
  the pending read-modify-write misses by 33.4 ps in release 2.0, 17.8 ps in
  release 3.1 and 51.1 ps in release 3.2, and holds by 4.6 ps in release 3.0.
- The spares of releases 3.1 and 3.2 serve small control fixes: a wide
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

Release 3.2's figures are from commit 6323803 (runs s32-01, s32-01-signoff and release-3.2) and were made again from commit b82736a (run signoff-11), release 3.1's from commit 1c8f465 (runs s31-02, s31-dry-run and signoff-10) and commit 7a42567 (run release-3.1), and release 3.0's from commit 92a9c6c (runs c3-02 and signoff-09).
