# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

![Release 3.1 layout](doc/layout_3.1.png)

*Routed layout of release 3.1 (run s31-02): release 3.0's outline, SRAM band along the north edge, grid and pins, with each of the 57 spare groups marked at its flop.*

## Release 3.1

Release 3.1 is release 3.0 (release 2.0's function at 1.0 ns at SS 0.63 V
100 C, in the 214.164 x 144.72 um outline) with 57 groups of spare cells in
its base layers, so that a later change of function can be made in metal and
vias alone. It replaces release 3.0 in place: same netlist from synthesis,
outline, pins, bump sites, grid and abstract, with timing models of its own.
It is signed off (runs signoff-10 and release-3.1; in signoff-10 two fault
items could not be planted, see [Releases](doc/releases.rst)). Limits are the
compact configuration's locked limits and the project's own targets.

| Target | Limit | Release 3.0 | Release 3.1 | Run |
|---|---|---|---|---|
| die area | at most 31,000 um2, in the slot | 30,994 um2 | the same, abstract byte for byte | signoff-10 |
| setup, SS, func (1.0 ns) / shift | 0 or better | +42.9 / +466.1 ps | +58.9 / +424.1 ps | signoff-10 |
| hold, FF / SS / TT | 0 or better, at least +7.0 ps at FF | +9.2 / +32.4 / +17.6 ps | +9.3 / +27.8 / +17.2 ps | signoff-10 |
| power at the workload, TT | none | 41.11 mW | 41.12 mW | signoff-10 |
| static IR drop | at most 2.4% | 1.24% VDD, 1.41% VSS | 1.11% VDD, 1.02% VSS | signoff-10 |
| top signal layer | M7 | M7 | M7 | signoff-10 |
| cells | at most 96,000 | 56,949 synthesized, 64,846 routed | 56,949, 66,306 | signoff-10 |
| hit latency, throughput | at most 7 cycles; 1.0, 0.5, 1.0 a cycle | 5 (6 with the slip); met | the same | signoff-10 |
| DRC, router violations | 0 | 0 (66 of 330 windows), 0 | 0 (66 of 330 windows), 0 | signoff-10 |
| spare groups | all in place, tied, open; a full group within 20 um of every logic cell | none | 57 groups, 855 cells, farthest cell 15.5 um | s31-02 |
| clock insertion, SS | at most 300 ps | 269.4 ps | 289.2 ps | s31-02 |
| clock slew, worst corner | at most 60 ps | 47.3 ps | 46.1 ps | s31-02 |
| port registers from the mean arrival | at most 50 ps | 13.3 ps | 13.8 ps | s31-02 |
| SLVT share | at most 28% | 3.8% | 4.0% | s31-02 |
| keep-out, pins, chains, record gating | as release 3.0 | met | met, 57 spare flops off the chains | signoff-10 |
| SRAM margin at 1.5 times the view | a report | +4.6 ps | -17.8 ps | s31-02 |
| dry run of a metal-only change | frozen, equivalence, timing, routing, decks | none | pass, M1 to M3 only, no cell moved | s31-dry-run |

The [IR map](doc/ir_map_3.1.png) is from run signoff-10, and release 3.0's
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
| 3.1 | release 3.0 with spare cells for metal-only changes | 7a42567 | `mysore_vlpi_spare` | signed off and released at 1 GHz | signoff-10, release-3.1 |

The figures of each release, with its targets and results, are in
[Releases](doc/releases.rst).

## Open

- In the clean-clone `make signoff` (run signoff-10) release 3.1's sign-off
  failed on two fault items alone, which could not be planted because a
  generator did not make its folder. It was mended (commit 7a42567) and the
  release run on the same build passed them; a clean-clone `make signoff` of
  that commit was not run.
- Releases 3.0 and 3.1 start at 61.5% utilization, above the requirements'
  53%, as their outline is set by the slot and the area goal. No bump of the
  block feeds the monitor, which the quadrant must feed from outside.
- Releases 2.0 to 3.1 rest on typical-only SRAM views. At 1.5 times the view
  the pending read-modify-write misses by 33.4 ps in release 2.0 and 17.8 ps
  in release 3.1, and holds by 4.6 ps in release 3.0.
- Release 3.1's spares serve small control fixes: a wide compare inside the
  pending read-modify-write loop would need a base-layer change. The dry run
  used no spare flop.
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

Figures from commit 1c8f465 (runs s31-02, s31-dry-run and signoff-10) and commit 7a42567 (run release-3.1); release 3.0's from commit 92a9c6c (runs c3-02 and signoff-09).
