# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

![Release 3.0 layout](doc/layout_3.0.png)

*Routed layout of release 3.0 (run c3-02): eleven SRAMs along the north edge, the M8 and M9 straps stopping at the northeast keep-out (red), pins on all four edges.*

## Release 3.0

Release 3.0 is release 2.0 (release 1.1's function with the gated failure
record, at 1.0 ns at SS 0.63 V 100 C) in a 3:2 outline of 214.164 x 144.72 um,
14% smaller, with its own pins, bump sites, grid and abstract. It is signed off
(runs signoff-09 and release-3.0). Limits are the compact configuration's
locked limits and the project's own targets.

| Target | Limit | Result | Run |
|---|---|---|---|
| die area | at most 31,000 um2, in the 214.2 x 144.8 um slot | 30,994 um2, 214.164 x 144.72 um | signoff-09 |
| setup, SS, func (1.0 ns) / shift | 0 or better | +42.9 / +466.1 ps | signoff-09 |
| hold, FF / SS / TT, both modes | 0 or better, at least +7.0 ps at FF | +9.2 / +32.4 / +17.6 ps | signoff-09 |
| power at the workload, TT | none (SRAMs at 1 GHz: 1.875, 3.125, 1.25 mW) | 41.11 mW | signoff-09 |
| static IR drop at the workload's power | at most 2.4% | 1.24% VDD, 1.41% VSS | signoff-09 |
| top signal layer | M7 | M7 | signoff-09 |
| cells | at most 96,000 | 56,949 synthesized, 64,846 routed | signoff-09 |
| hit latency | at most 7 cycles | 5, 6 with the slip | signoff-09 |
| throughput | 1.0 resident events, 0.5 events a pending bank, 1.0 recount words a cycle | 1.0, 0.5, 1.0 | signoff-09 |
| DRC, router violations | 0 | 0 (66 of 330 windows), 0 | signoff-09 |
| clock insertion, SS | at most 300 ps | 269.4 ps | c3-02 |
| clock slew, worst corner | at most 60 ps | 47.3 ps | c3-02 |
| port registers from the mean arrival | at most 50 ps | 13.3 ps | c3-02 |
| SLVT share | at most 28% of instances | 3.8% | c3-02 |
| keep-out, M1 to M9 | no cell, no shape | none | c3-02 |
| pins | release 1.0's edges and order | in order on every edge | c3-02 |
| utilization | reported | 61.5% synthesized, 67.1% placed, 68.0% routed | c3-02 |
| SRAM margin at 1.5 times the view | a report (release 2.0: -33.4 ps) | +4.6 ps | c3-02 |

The [IR map](doc/ir_map_3.0.png) is from run signoff-09.

## Releases

| Release | What it is | Commit | Configuration | State | Run |
|---|---|---|---|---|---|
| 1.0 | the block at 800 MHz | d27b8b1 | `mysore_vlpi` | signed off and released at 800 MHz | signoff-05, release-1.0, signoff-08 |
| 1.1 | release 1.0 with `BIST_FAIL` added as an ECO | 3fd1bef | `mysore_vlpi_eco` | signed off and released at 800 MHz | signoff-06, release-1.1, signoff-08 |
| 1.2 | release 1.1 with cells swapped to a higher threshold voltage | b3346e4 | `mysore_vlpi_vt` | SIGNOFF OPEN on its leakage goal alone, not released | signoff-07, signoff-08 |
| 2.0 | the 1 GHz speed grade, release 1.1's function in release 1.0's outline | 7e6974c | `mysore_vlpi_1g` | signed off and released at 1 GHz | signoff-08, release-2.0 |
| 3.0 | release 2.0 in a 3:2 outline of 30,994 um2 | 92a9c6c | `mysore_vlpi_compact` | signed off and released at 1 GHz | signoff-09, release-3.0 |

The figures of each release, with its targets and results, are in
[Releases](doc/releases.rst).

## Open

- Release 3.0 starts at 61.5% utilization, above the requirements' 53%, as
  its outline is set by the slot and the area goal. Its worst drop lies in
  the narrow channel V, and no bump of the block feeds the monitor, which the
  quadrant must feed from outside.
- Releases 2.0 and 3.0 rest on typical-only SRAM views. At 1.5 times the view
  release 2.0's pending read-modify-write misses by 33.4 ps, and release
  3.0's holds by 4.6 ps.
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

Figures from commit 92a9c6c (run signoff-09).
