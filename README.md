# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
with eleven SRAM macros. It takes translated events from the ITS translation
stage, presents virtual interrupts to resident vPEs, records interrupts of
non-resident vPEs in their pending tables and rings their doorbells, and
recounts a vPE's highest-priority pending interrupt when it is scheduled.
Tables live in memory behind a 256-bit AXI4 master, and registers are reached
over a byte-wide register ring.

The current design is release 2.0, the 1 GHz speed grade: release 1.1's
function, `BIST_FAIL` included, implemented anew from synthesis on and signed
off at 1.0 ns at SS 0.63 V 100 C, in release 1.0's outline and with its pin
positions, so that it takes release 1.0's place in the quadrant. Release 1.0
is the block at 800 MHz, release 1.1 adds `BIST_FAIL` to it as an ECO, and
release 1.2 swaps cells of release 1.1 to a higher threshold voltage.

![Routed layout of release 2.0](doc/layout.png)

*Routed block of release 2.0 (run 1g-05), drawn by `make 1g-picture` from the
routed DEF: the eleven SRAMs along the north edge (light), the standard cells
(grey, fill and decap cells left out), the M8 and M9 power straps (the fine
stripes), the northeast keep-out (red) and the signal pins on all four edges,
where release 1.0 has them.*

## Status

Release 2.0 is built from commit 7e6974c. `make signoff SIGNOFF_ARGS=--record`
on a clean clone of that commit with an empty build folder and an empty HOME
(run signoff-08) built all four releases, release 2.0 from synthesis beside
releases 1.0 to 1.2, with the hand-off views of each, and ran the whole
sign-off and the own checks of each in 117 minutes: SIGNOFF PASS for
release 2.0 (`mysore_vlpi_1g`, 30 checks), release 1.0 (30) and release 1.1
(31), SIGNOFF OPEN for release 1.2 on its leakage goal alone, as recorded,
and 35 of 35 builds, hand-offs, sign-offs and own checks passed. Then
`signoff run signoff/mysore_vlpi_1g.toml --release` on that build (run
release-2.0) gave SIGNOFF PASS with 31 checks, the record of 24 figures
among them, with nothing open. `runs/release-2.0.rst` keeps the report
lines and the tries that failed, and `runs/1g-01.rst` the five layout runs
that led there.
Commits after 7e6974c change only run records, the README and the IR map,
which that run drew. The landing checks (`make ci`) passed 15 of 15 in 9.4
minutes on a clean clone of 7e6974c with an empty HOME.

Releases 1.0 (commit d27b8b1) and 1.1 (commit 3fd1bef) stay signed off at
800 MHz. In run signoff-08 they rebuilt to the same abstract and timing
models as the committed ones, byte for byte, and sign-off wrote the same
figures for them as before. Release 1.2 builds as recorded in run
signoff-07, open on its leakage goal alone, which no swap can reach because
the SRAMs leak more than half of release 1.1's figure; the row stays in
`tb/pending`. `runs/release-1.0.rst`, `runs/release-1.1.rst` and
`runs/release-1.2.rst` keep their records.

The frozen RTL and testbench of release 1.0 are in `rtl/` and `tb/`, and
release 1.1's patches in `eco/`; all are locked. Release 2.0 applies its one
RTL change, `release-2.0/record_gate.patch`, after the release 1.1 patches to
a copy in `build/1g`, and runs release 1.0's stages on it with its own
settings (`flow/1g/`) and constraints (`constraints/release-2.0/`). The
specification (section Release 2.0) gives the plan, and the review table
its cases (G1 to G4, GR1 to GR10). `doc/integration.rst` is the integrator's
guide, with a section on what changes with release 2.0.

## Targets and results

Limits are those of the 1 GHz configuration (`signoff/mysore_vlpi_1g.toml`
and its locked limits). Figures are release 2.0's from run signoff-08 (commit
7e6974c, layout 1g-05), unless the last column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, func (1.0 ns) / shift (10 ns) | 0 or better | +48.3 ps / +496.9 ps | signoff-08 |
| hold, FF / SS / TT, both modes | 0 or better | +7.0 / +16.9 / +14.8 ps | signoff-08 |
| port budgets | west 450 ps, east 680 ps, south 560 ps outside; ring, scan, test 4.5 ns | met in both modes; worst ends +46.6 ps east, +57.7 ps south, +57.8 ps west (flow) | signoff-08, 1g-05 |
| crossings and reset inputs | at most 1.0 ns | met; 81 crossings, each a synchronizer, a reset or a qualified word | signoff-08 |
| resident events | at least 1.0 a cycle | 1.0 | bench `resident` |
| events on one pending bank | at least 0.5 a cycle | 0.5 | bench `bank` |
| recount words | at least 1.0 a cycle | 1.0 | bench `recount` |
| hit latency | at most 7 cycles | 5, and 6 with the starvation slip | bench; `make 1g-hit-latency` |
| power, workload window, TT | none (SRAMs at 1 GHz: 1.875, 3.125, 1.25 mW) | 40.98 mW, of which 26.7 mW in the SRAMs and 6.3 mW in the clock | signoff-08 |
| leakage, TT / SS / FF | none; RVT where paths have room | 1.512 mW at TT, of which 1.418 mW in the SRAMs; standard cells 93.9 / 671.0 / 59.0 uW | signoff-08, `make 1g-leakage` |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times) | 0.79% VDD (5.52 mV), 0.82% VSS (5.73 mV) from seven VDD and seven VSS bumps | signoff-08 |
| clock insertion, SS | at most 300 ps | 273.8 ps latest arrival, 217.2 ps mean | 1g-05, signoff-08 |
| port registers from the mean arrival | at most 50 ps | 11.7 ps at SS | signoff-08 |
| clock slew | at most 60 ps at TT | 25.4 ps at TT; 48.9 ps at the worst corner (`make 1g-check-targets`) | signoff-08, 1g-05 |
| SLVT share | at most 28% of instances | 4.3% of 64,989 (2,801); RVT 91.1% | 1g-05, `make 1g-check-targets` |
| clock gating | every register with an enable, `BIST_FAIL` included | 10,030 of 12,387 enable flops behind 1,229 gates, all 18 record flops among them | `make 1g-clock-gating` |
| utilization | 53% at start | 58.6% routed | signoff-08 |
| die area, outline, pins | at most 36,103.4 um2; release 1.0's | 36,103 um2; abstract equal to release 1.0's | signoff-08 |
| signal layers | M1 to M7 | M2 to M7 | signoff-08 |
| router violations, DRC | 0 | 0 and 0 in the deck's sample of 77 of 384 windows (83,609 markers of stock-block rules not judged) | signoff-08 |
| coverage | 90% of lines and branches | 98.6% and 97.9% | signoff-08 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 | signoff-08 |
| instances | limit 96,000 | 56,949 after synthesis, 64,989 placed and routed | signoff-08 |

The IR map at the workload's peak, with the power behind it, is
`doc/ir_map.png` (`make 1g-ir-map` from run signoff-08). The figures of the
800 MHz releases are in their records and in `runs/signoff.csv`; release
1.1 signed off at +264 ps setup and +4.8 ps hold with 33.8 mW of workload
power. The block is flat, so timing across a hierarchy does not apply to it.

## What is closed and what is open

Closed:
- specification, interface, review table and protocol models (`make model`)
  for all four releases
- full-size RTL and self-checking testbench, twelve runs, coverage and
  mutants above their bars, throughput at 16, 32 and 48 queue entries, BIST
  with a failing SRAM of each type, in the landing checks
- releases 1.0 and 1.1, signed off and released (runs signoff-05, release-1.0,
  signoff-06, release-1.1), and passed again in run signoff-08; release 1.2
  as recorded in run signoff-07
- release 2.0: the plan in the specification with its review (G1 to G4 and
  the ten cases GR1 to GR10 of a review of the section alone); synthesis at
  1.0 ns with every constraint, clock gates from one bit and RVT; the record of
  `BIST_FAIL` behind a gate of its own (the one RTL change, a patch in
  `release-2.0/`); floorplan with release 1.0's outline, pins, SRAM placement
  and grid; placement, scan, tree, routing and GDS; the worst paths by family
  at each run, the SRAM margin at 1.5 times the typical view, and leakage by
  class at TT, SS and FF
- the hit latency worst case, with a hit probed while doorbell checks are
  pending (`make hit-latency`), first seen to fail on a pipeline two cycles
  longer
- the whole sign-off of release 2.0 in both modes at every corner, the
  release run, and its own checks: floorplan and scan targets, Vt mix,
  insertion, port registers and clock slew, clock gating of the record, scan
  flush of all eight chains, four-state reset, hit latency, IR map, leakage
  and hand-off views, each seen to fail on a bad input, most of them as
  sign-off faults
- hand-off views of all four releases: GDS, abstract, netlists, SPEF per
  corner, Liberty and standalone SDC per mode and corner, and the scan chains

Open, and known weaknesses (each with its cause in `runs/` or `doc/`):
- Release 2.0's SRAM paths rest on typical-only views with the 10% derate.
  Timed with the SRAMs at 1.5 times the view, the pending read-modify-write
  misses by 33.4 ps; it holds to about 1.37 times (review case GR1). No SS
  view exists to settle it.
- Release 2.0 keeps 2,357 of its 12,387 enable flops on a free clock with a
  hold multiplexer: flags set and cleared bit by bit (valid, dirty, fill, LRU,
  the recount's word lists) and registers whose enable is late or untimed
  (the ring crossing words among them), as synthesis decides. Every register
  word that synthesis can gate is gated, and the `BIST_FAIL` record always.
- Release 2.0's setup is +48.3 ps at SS, with the east and west inputs and
  the pending write stage within 60 ps in the flow's timing.
- Release 1.2's leakage goal: 1.539 mW at TT against 0.792 mW, half of
  release 1.1's; the SRAMs' Liberty leakage (1.418 mW, typical only) is beyond
  any swap. It stays in `tb/pending`, and release 1.2 is not released.
- Release 1.2 leaves setup at +67.7 ps at SS, near its 62.5 ps guard band.
- The SRAMs' Liberty leakage (1.418 mW) is counted on top of the limits' SRAM
  power when active in every release's power figure, which may count it
  twice; it is left so that the releases' figures stay comparable.
- Three mutants survive of 30 and two of 20 in control on release 2.0's copy,
  the same as on release 1.1's (none in the changed record), with reasons from
  reading the RTL in the verification note, not proofs.
- The bench counts the hit latency in edges (5, and 6 with the slip) and the
  specification's cycle table one more; held to 7, the edge count would pass
  one added stage (review case GR10).
- The instance count, 64,989 routed in release 2.0, is above the plan's
  estimate of 48,000, though inside the limit of 96,000.
- Hits behind a parked miss are bounded by the 15 free queue entries (review
  case AR1).
- The ECO of release 1.1 names the registers whose input logic the patch
  changes from reading the patch, and only equivalence shows the list
  complete; its 41 new flops are ungated and see up to 47.7 ps of clock slew.
- The clock trunks have double spacing but not double width, because M5 and
  M6 have no vias that wide.
- Power and IR drop rest on typical-only SRAM views and leave out glitch
  power, so they are estimates. The DRC deck does not judge the markers in
  the rules that stock ASAP7 blocks also break.
- `BIST_FAIL` keeps the first failure only. The four-state check covers
  power-up, a burst, a drain and the exit from scan, not every reset offset;
  the scan flush runs without cell delays.
- The three corners' SPEF files hold the same wires, since ASAP7 has one set
  of extraction rules. The shift-mode standalone constraints leave the clock
  gates' test enables unknown, so that plain OpenSTA times the registers
  behind them.
- Sign-off's DRC deck judges 77 of the die's 384 windows, its sample for a
  die of this size, in the release run too. Three more draws (`--seed` 2, 3
  and 4) found 0 violations; with the first they cover about 150 windows
  (`runs/release-2.0.rst`), and the rest are not judged.
- The IR map has no sign-off fault item, because sign-off plants its faults
  before its own run folder holds a report; `make 1g-ir-map` first refuses a
  run folder without drop figures instead.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants through sign-off, the patched copy's bench, the locked files of the release 1.2 and 2.0 configurations, throughput at three queue depths, the hit latency test, and for release 1.0 and release 2.0 side by side the flow to global placement, equivalence, early sign-off and the floorplan check; ends with a tally |
| `make place` | synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make route`, `make gds` | clock tree, routing and the merged GDS; routing ends with the worst paths of each mode and of the known risks in `build/flow/route/worst_paths.txt` |
| `make worst-paths`, `make hold-classes` | the worst-path report again, and hold-critical ends and hold cells by class at each stage |
| `make signoff` | release 1.0's layout to GDS, the release 1.1 ECO on it and the release 1.2 swap on that, and beside them release 2.0 from synthesis to GDS; the hand-off views of all four, then the whole sign-off and the own checks of each, with a tally (`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`; a release run is `signoff run CONFIG --release` on that build) |
| `make handoff` | GDS, LEF, netlists, SPEF for each corner, SDC and Liberty for each mode and corner, and the scan chains into `build/handoff/`, then the view check |
| `make release-views` | copies the checked LEF and Liberty into `views/` |
| `make throughput` | the bank and resident runs at 16, 32 and 48 queue entries with the simulator |
| `make scan-flush`, `make four-state`, `make check-targets` | the own checks, one at a time |
| `make BUILT_ONLY=1 scan-flush` (and the other own checks) | the check again on the files already built, remaking no stage before it |
| `make ir-map`, `make picture` | release 1.0's IR map and layout picture, written over release 2.0's in `doc/` |
| `make bench` | the testbench runs, coverage and mutants through sign-off |
| `make eco` | the patched copy in `build/eco/`, its synthesis, the ECO stage on release 1.0's routed database and the GDS |
| `make eco-bench` | the patched copy's bench, coverage and mutants through sign-off, after the bench fails on a bad copy |
| `make eco-handoff`, `make eco-views` | release 1.1's hand-off views into `build/eco/handoff/`, and its timing models into `views/release-1.1/` |
| `make eco-frozen` | the frozen-layout exceptions of the ECO configuration, from the ECO's own report |
| `make eco-scan-flush`, `make eco-four-state`, `make eco-check-targets`, `make eco-check-floorplan`, `make eco-ir-map`, `make eco-picture` | the own checks, the IR map and the layout picture on release 1.1 |
| `make vt` | the release 1.2 swap on release 1.1's routed database, the GDS, and each mode's check against release 1.1 |
| `make vt-handoff`, `make vt-views` | release 1.2's hand-off views into `build/vt/handoff/`, and its timing models into `views/release-1.2/` |
| `make vt-leakage`, `make vt-leakage-bound` | leakage by class at TT, SS and FF for releases 1.1 and 1.2 and its check (after both sign-off runs), and release 1.1 with every standard cell at RVT |
| `make vt-compare-models` | release 1.2's timing models against release 1.1's, arc by arc |
| `make vt-scan-flush`, `make vt-four-state`, `make vt-check-targets`, `make vt-check-floorplan`, `make vt-ir-map` | the own checks and the IR map on release 1.2 |
| `make 1g-place`, `make 1g-route`, `make 1g-gds` | release 2.0's patched copy in `build/1g`, its synthesis at 1.0 ns and the stages of release 1.0 on it with the grade's settings, to the merged GDS; `make 1g-STAGE` runs the stages that `flow/1g.mk` lists for the grade |
| `make 1g-handoff`, `make 1g-views` | release 2.0's hand-off views into `build/1g/handoff/`, and its timing models into `views/release-2.0/` |
| `make 1g-check-floorplan`, `make 1g-check-floorplan-routed`, `make 1g-check-targets`, `make 1g-scan-flush`, `make 1g-four-state`, `make 1g-clock-gating`, `make 1g-ir-map`, `make 1g-picture` | the own checks, the IR map and the layout picture on release 2.0 |
| `make hit-latency`, `make 1g-hit-latency` | resident hits probed while doorbell checks are pending, on release 1.1's and release 2.0's RTL |
| `make 1g-sram-margin`, `make 1g-leakage` | release 2.0 timed with the SRAMs at 1.5 times the typical view, and its leakage by class at TT, SS and FF (after its sign-off run) |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

The test command is `make ci`. `build/` may be a link to a folder outside the
checkout. The flow needs the installed tools described in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
ImageMagick for the picture, Verilator, Python 3 with NumPy and KLayout, and
the `signoff` command, which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design of release 1.0, one module per file; `files.f` gives the order |
| `tb/` | release 1.0's reference model, AXI memory and monitor, SRAM models, testbench, scan flush and four-state benches, and the pending list |
| `eco/` | release 1.1's patches to the RTL and testbench, and the patched copy's `design.json` |
| `release-2.0/` | release 2.0's RTL patch, applied after release 1.1's, and its copy's `design.json` |
| `model/` | protocol models |
| `constraints/` | one constraints file per mode, and release 2.0's in `release-2.0/` |
| `flow/` | floorplan, grid, scan, clock tree, routing, report, ECO, swap and hand-off scripts and settings; release 2.0's settings and pin script in `1g/` |
| `tools/` | everything that names the tool set, with versions, hooks and log excerpts |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of the four releases, their shared parts, the ECO's frozen-layout exceptions and the locked limits of 800 MHz and 1 GHz |
| `views/` | the abstract and release 1.0's timing models (`make handoff`), release 1.1's in `release-1.1/` (`make eco-handoff`), release 1.2's in `release-1.2/` (`make vt-handoff`) and release 2.0's in `release-2.0/` (`make 1g-handoff`) |
| `doc/` | specification, interface, review, verification, models, integration, pictures |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |
| `tests/hit_latency/` | the test that probes hits while doorbell checks are pending |
