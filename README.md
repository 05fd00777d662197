# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

![Release 3.0 layout](doc/layout.png)

*Layout of release 3.0 (run RUN-TBD)*

## Release 3.0

Release 3.0 is release 2.0 (release 1.1's function with the gated failure
record, signed off at 1.0 ns) in a 3:2 outline of at most 31,000 um2. Limits
are the compact outline's locked limits and the project's own targets.

| Target | Limit | Result | Run |
|---|---|---|---|
| die area | at most 31,000 um2, 3:2, in the 214.2 x 144.8 um slot | TBD | TBD |
| setup, func, SS 0.63 V 100 C (1.0 ns) | 0 or better | TBD | TBD |
| hold, FF, both modes | 0 or better | TBD | TBD |
| power at the workload, TT | none (SRAMs at 1 GHz: 1.875, 3.125, 1.25 mW) | TBD | TBD |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times) | TBD | TBD |
| top signal layer | M7 | TBD | TBD |
| cells | at most 96,000 (twice the estimate of 48,000) | TBD | TBD |
| hit latency | at most 7 cycles | TBD | TBD |
| throughput | at least 1.0 resident events, 0.5 events per pending bank and 1.0 recount words a cycle | TBD | TBD |
| clock slew | at most 60 ps | TBD | TBD |
| port registers from the mean arrival | at most 50 ps | TBD | TBD |
| SLVT share | at most 28% of instances | TBD | TBD |
| utilization | reported | TBD | TBD |
| DRC | 0 | TBD | TBD |
| scan chains | shift through every chain | TBD | TBD |

## Releases

| Release | What it is | Commit | Configuration | State | Run |
|---|---|---|---|---|---|
| 1.0 | the block at 800 MHz | d27b8b1 | `mysore_vlpi` | signed off and released at 800 MHz | signoff-05, release-1.0, signoff-08 |
| 1.1 | release 1.0 with `BIST_FAIL` added as an ECO | 3fd1bef | `mysore_vlpi_eco` | signed off and released at 800 MHz | signoff-06, release-1.1, signoff-08 |
| 1.2 | release 1.1 with cells swapped to a higher threshold voltage | b3346e4 | `mysore_vlpi_vt` | SIGNOFF OPEN on its leakage goal alone, not released | signoff-07, signoff-08 |
| 2.0 | the 1 GHz speed grade, release 1.1's function in release 1.0's outline | 7e6974c | `mysore_vlpi_1g` | signed off and released at 1 GHz | signoff-08, release-2.0 |
| 3.0 | release 2.0 in the compact outline | TBD | TBD | TBD | TBD |

The figures of each release, with its targets and results, are in
[Releases](doc/releases.rst).

## Open

- Release 3.0: TBD
- Release 2.0 is signed off, but its SRAM paths rest on typical-only views,
  and with the SRAMs at 1.5 times the view the pending read-modify-write
  misses.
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

Figures from commit TBD.
