# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
at 800 MHz with eleven SRAM macros. It takes translated events from the ITS
translation stage, presents virtual interrupts to resident vPEs, records
interrupts of non-resident vPEs in their pending tables and rings their
doorbells, and recounts a vPE's highest-priority pending interrupt when it is
scheduled. Tables live in memory behind a 256-bit AXI4 master, and registers
are reached over a byte-wide register ring.

Release 1.1 adds `BIST_FAIL`, a ring register that holds the first failing
compare of a memory BIST march (which SRAM, word, element and background), put
into the routed release 1.0 layout as an ECO. Release 1.2 swaps 45,713 logic
and hold cells of that layout to a higher threshold voltage to cut leakage,
with no cell moved and no wire changed.

![Routed layout of release 1.1](doc/layout.png)

*Routed block of release 1.1 (run eco-02), drawn by `make eco-picture` from
the routed DEF: the eleven SRAMs along the north edge (light), the standard
cells (grey, fill and decap cells left out), the M8 and M9 power straps (the
fine stripes), the northeast keep-out (red), the signal pins on all four edges,
and the 615 cells that the ECO put in (blue). Release 1.2 has the same
placement and wires.*

## Status

Release 1.2, the threshold-voltage swap on release 1.1's layout, is built
from commit b3346e4 and passes every sign-off check and own check but one
goal, so it is not released. `make signoff SIGNOFF_ARGS=--record` on a clean
clone of b3346e4 with an empty build folder and an empty HOME (run
signoff-07) rebuilt release 1.0 from synthesis, the release 1.1 ECO on it and
the release 1.2 swap on that, built the hand-off views of all three, and ran
the whole sign-off and the own checks of each, in 174 minutes on 8 cores. The
routed DEFs equal the working build's byte for byte. Release 1.0 and 1.1 gave
`SIGNOFF PASS` again (30 and 31 checks), and all 22 own checks of the three
releases passed. Release 1.2 gave `SIGNOFF OPEN mysore_vlpi_vt: 30 passed;
open: goals`: every check passes but
the goal that holds leakage at TT to half of release 1.1's (0.792 mW of
1.585 mW), which reads 1.539 mW and stays open in `tb/pending`. The SRAMs'
own Liberty leakage is 1.418 mW of release 1.1's figure, so no swap of
standard cells can reach half, and every standard cell at RVT would still
leave 1.428 mW (specification, section Release 1.2; `runs/vt-01.rst`). A
release run refuses an open item, so none was made for release 1.2.
The run wrote `runs/signoff.csv` and `doc/ir_map.png` (release 1.2's IR map).
`runs/release-1.2.rst` keeps the report lines and the figures before and
after.

Release 1.1 is commit 3fd1bef. It is signed off by two runs on one clean
clone with an empty build folder:

- `make signoff` with `SIGNOFF_ARGS=--record` on commit c595b78 (run
  signoff-06) rebuilt release 1.0 from synthesis to the merged GDS, put the
  ECO into its routed database, built the hand-off views of both, and ran the
  whole sign-off of both configurations in 97 minutes on 8 cores:
  `SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna,
  levels, record` and `SIGNOFF PASS mysore_vlpi_eco: 31 passed; not
  applicable: antenna, levels, record`, in both modes at every corner. All
  fourteen own checks of both passed. It wrote `runs/signoff.csv` and
  `doc/ir_map.png`, committed as 3fd1bef.
- `signoff run signoff/mysore_vlpi_eco.toml --release` on 3fd1bef with the
  same build (run release-1.1, 41 minutes) gave `SIGNOFF PASS
  mysore_vlpi_eco: 32 passed; not applicable: antenna, levels`, with the
  record check holding all 24 figures to `runs/signoff.csv`.

`runs/release-1.1.rst` keeps the report lines, the ECO's figures and what
failed on the way.

Release 1.0 is commit d27b8b1 (runs signoff-05 and release-1.0) and stays
buildable as it is: `rtl/` and `tb/` hold its frozen RTL and testbench, and
make rebuilds its layout byte for byte. Its sign-off configuration is
`signoff/mysore_vlpi.toml`, and runs signoff-06 and signoff-07 passed it
again with the corrected bump feeds and hand-off views of release 1.1. Release 1.1 is made
of the RTL and testbench patches in `eco/`, which make applies to a copy in
`build/eco/`, and the ECO stage (`flow/eco.tcl`, `flow/eco.mk`) on release
1.0's routed database; its sign-off configuration is
`signoff/mysore_vlpi_eco.toml`. The specification (section Release 1.1)
describes the ECO, and `runs/eco-01.rst` its runs. Release 1.2 is the swap
stage (`flow/vt.tcl`, `flow/vt.mk`, `flow/config_vt.mk`) on release 1.1's
routed database, with the same RTL, patches and testbench, which are locked;
its sign-off configuration is `signoff/mysore_vlpi_vt.toml`, and the
specification (section Release 1.2) gives its rules.

The RTL of release 1.0 is frozen with 16 ingress queue entries and the
outline of the specification: die 232.146 um by 155.52 um, core 229.986 um by
151.2 um, set at 53% utilization and 3:2 by the synthesis at that depth (run
synth-03). After freeze an RTL change needs a reason from a report, a review
case or a failing test, named in its commit.

The hand-off views for chip integration are built by `make handoff` (release
1.0), `make eco-handoff` (release 1.1) and `make vt-handoff` (release 1.2).
The abstract and release 1.0's six timing models are committed in `views/`,
release 1.1's and release 1.2's timing models in `views/release-1.1/` and
`views/release-1.2/`; both later releases have release 1.0's abstract, and
sign-off holds every committed view to the one a clean build makes.
`doc/integration.rst` is the integrator's guide.

## Targets and results

Figures are release 1.2's, from sign-off run signoff-07 (commit b3346e4,
layout vt-03 on eco-02), unless the last column names another run. Release
1.1's own figures are in `runs/release-1.1.rst`, release 1.0's in
`runs/release-1.0.rst`, and both for run signoff-07 in `runs/release-1.2.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, func / shift | 62.5 ps or better (guard band of the swap) | +67.7 ps / +801.8 ps | signoff-07 |
| hold, FF, func / shift | release 1.1's +4.8 ps or better | +4.8 ps / +4.8 ps, on a scan link of release 1.1 | signoff-07 |
| leakage at TT | at most half of release 1.1's 1.585 mW (signoff-06) | 1.539 mW, open: the SRAMs alone leak 1.418 mW | signoff-07 |
| leakage of the cells that may be swapped, TT / SS / FF | at most half of release 1.1's | 10% / 15% / 13% (5.2 of 50.9 uW at TT) | `make vt-leakage` on vt-03 |
| power, workload window, TT | at most release 1.1's 33.822 mW | 33.68 mW, of which 21.7 mW in the SRAMs and 5.3 mW in the clock | signoff-07 |
| swap: cells added, removed, moved, nets routed again | none | none | signoff-07 |
| swap: cells resized | at most the 45,866 that may be swapped | 45,713 | signoff-07 |
| resident events | at least 1.0 a cycle | 1.0 at 16, 32 and 48 entries | bench `resident`, `make throughput` |
| events on one pending bank | at least 0.5 a cycle | 0.500 at 16, 32 and 48 entries | bench `bank`, `make throughput` |
| recount words | at least 1.0 a cycle | 1.0 | bench `recount` |
| hit latency | at most 7 cycles | 5 | bench, largest over all runs |
| clock insertion, SS | at most 300 ps | 264.4 ps latest arrival (`make vt-check-targets`), 221.6 ps mean | signoff-07 |
| port registers from the mean arrival | at most 62.5 ps | 13.3 ps at SS | signoff-07 |
| clock slew, TT | at most 60 ps | 47.7 ps, at a flop of release 1.1's ECO | signoff-07 |
| SLVT share | at most 28% of instances | 2.9% of 64,120 (1,891, the clock tree and 57 cells at the ports) | vt-03, `make vt-check-targets` |
| utilization | 53% at start | 53.0% of the core at synthesis, 58.5% routed | synth-03, signoff-07 |
| die area | at most 36,103.4 um2 | 36,103 um2 | signoff-07 |
| signal layers | M1 to M7 | M2 to M7 | signoff-07 |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times) | 0.61% VDD (4.29 mV), 0.59% VSS (4.11 mV) from seven VDD and seven VSS bumps | signoff-07 |
| router violations, DRC | 0 | 0 and 0 (86,370 markers of stock-block rules not judged) | signoff-07 |
| coverage | 90% of lines and branches | 98.6% and 98.2% | signoff-07 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 17 of 20 | signoff-07 |
| instances | about 48,000 (limit 96,000) | 56,384 after synthesis of the patched copy; 64,120 placed | signoff-07 |
| release 1.1 ECO: cells added, nets routed again | at most 656 and 2,000 (derived from the patch) | 615 and 1,899 | signoff-06 |
| release 1.1 ECO: cells of release 1.0 moved | none | none; 336 cells of the old logic removed | signoff-06 |

Sizes by class (logic, flops, clock gates, clock buffers, hold cells, taps)
after synthesis and routing of release 1.0 are in the specification's
Floorplan section. The IR map at the workload's peak, with the power behind
it, is `doc/ir_map.png` (`make vt-ir-map` from run signoff-07). The block is
flat, so timing across a hierarchy does not apply to it.

## What is closed and what is open

Closed:
- specification, interface, review table (with the 19 cases of the review of
  the power-on reset, the gated scan ports, the clock gate swap, the queue
  depth and the outline, and the 20 cases of the review of the release 1.1
  change) and protocol models (`make model`)
- full-size RTL and self-checking testbench, twelve runs, coverage and
  mutants above their bars, throughput at 16, 32 and 48 queue entries, BIST
  with a failing SRAM of each type, in the landing checks
- release 1.1: `BIST_FAIL` specified in the interface, patches to the RTL and
  testbench, a bist run that reads the first failure of each SRAM type back
  exactly, two SRAMs failing on one read, both status registers in the first
  ring access after a core reset and after a ring reset, a second start and
  a start while busy; the patched copy's bench in the landing checks, first
  seen to fail on a copy whose capture is overwritten
- constraints by mode, with no multicycle or false path inside a clock
- synthesis, floorplan, power grid fed from the bumps, scan swap and
  eight-chain stitch by clock gate, placement, clock tree, routing with no
  router violation, GDS, and the worst paths of each routed run
- the ECO stage on the routed database of release 1.0: only the input logic
  of the changed registers, no cell of release 1.0 moved, the new flops on
  ungated leaves and at the end of chain 1, hold repaired on the new paths,
  the touched nets routed again, fill and GDS, each step saving its database
- release 1.2: the swap plan in the specification with its review (ten
  cases, VT1 to VT10), the swap stage on release 1.1's routed database with
  each step's database, a check after both steps and a check of each mode
  against release 1.1, 45,713 cells swapped with no cell moved, no wire
  changed and setup kept at the 62.5 ps guard band; the leakage script at
  TT, SS and FF with its check; hand-off views
- the whole sign-off of all three releases in both modes at every corner
  (release 1.2 open on its leakage goal alone), and the release run of 1.1
  (see Status)
- the project's own checks, all passing on all three releases in run
  signoff-07 and entered as sign-off faults: floorplan and scan targets, Vt mix and
  insertion delay, scan flush of all eight chains on the final netlist (chain
  1 with its 41 new flops in release 1.1), four-state reset check on RTL and
  netlist, hand-off views with their check, IR map
- hand-off views of all three releases: GDS, abstract with the keep-out open and
  the supply straps as pins, netlists with and without physical cells, SPEF
  per corner, a Liberty model and a standalone SDC per mode and corner, the
  scan chains
- the findings on release 1.0's hand-off: the standalone shift constraints
  now time every register behind a clock gate in plain OpenSTA, as many
  endpoints as the committed constraints (the view check compares the counts
  and first fails on release 1.0's shift view), and the IR model counts every
  bump whose pad lands on the block's rails, with the monitor's bump at
  (225, 125)

Open, and known weaknesses (each with its cause in `runs/` or `doc/`):
- Release 1.2's leakage goal: 1.539 mW at TT against 0.792 mW, half of
  release 1.1's. The SRAMs' Liberty leakage (1.418 mW, a typical-only
  estimate of 128.9 uW for each macro) is beyond any swap, and the clock
  tree, flops and port cones, which the swap keeps for the reasons in the
  specification, leak another 0.116 mW. The swap reached its own target
  (the cells it may swap leak 10% of release 1.1's at TT). The item stays
  in `tb/pending`, and release 1.2 is not released until the goal is
  restated or the SRAM figure changes.
- Release 1.2 leaves setup at +67.7 ps at SS, near the 62.5 ps guard band,
  on 98 endpoints under 100 ps in the flow's timing, where release 1.1 had
  +264 ps. Any later change to the block meets less room. The shift-mode
  timing models' `scan_in` setup arcs grew by up to 65 ps at SS, as the
  swap takes the scan port gates.
- The instance count, 64,120 placed in release 1.1, is above the plan's
  estimate of 48,000, though inside the limit of 96,000. Flops (13,205
  against 10,500) and hold cells make most of the difference.
- Hits behind a parked miss are bounded by the 15 free queue entries, so
  intake under a miss is lower at 16 entries than at 32. The specification
  counts this as burst absorption; hit throughput without a miss is the same
  at every depth (review case AR1).
- Three mutants survive of 30 on the patched copy, and three of 20 in control,
  with reasons from reading the RTL in the verification note, not proofs.
- The ECO names the registers whose input logic the patch changes in
  `flow/eco.mk`, from reading the patch; equivalence of the ECO's layout with
  the new netlist is what shows the list complete. Resynthesis rebuilt
  unchanged logic from other cells, so only 371 of the 904 cells of the
  changed logic could be matched to cells that the layout already holds.
- Hold at FF is +4.8 ps in release 1.1, on a new scan link; release 1.0 had
  +6.3 ps. The ECO repairs its new paths to 6 ps before routing, which left
  +5.0 ps on the routed wires; 10 ps would have taken 226 hold cells. Flat
  timing at a top may read a few ps worse. 1,188 chain links of release 1.0
  cross clock gates, which a lockup latch would avoid.
- The new flops see up to 47.7 ps of clock slew at TT, where release 1.0's
  worst was 26.5 ps, since they hang on existing leaves. The limit is 60 ps.
- The 41 new flops are ungated; a gate on the 18 record flops would have
  changed the frozen clock tree (review case ECO10).
- The clock trunks have double spacing but not double width, because M5 and
  M6 have no vias that wide.
- Power and IR drop rest on typical-only SRAM views and leave out glitch
  power, so they are estimates. The worst VDD drop sits at the east end of
  the SRAM band, 33 um from the nearest VDD bump, since the VDD site over the
  keep-out feeds the monitor. Release 1.0 was first signed off (signoff-05)
  with a feed list that took (175, 125) for the monitor's site, with a drop
  of 0.64% on VDD and 1.11% on VSS; run grid-02 and signoff-06 use the
  corrected list. The DRC deck does not judge the 86,370 markers in the rules
  that stock ASAP7 blocks also break.
- `BIST_FAIL` keeps the first failure only; later failures show in
  `BIST_STATUS` alone. Only stuck bits in at most two SRAMs are modelled in
  the bench, and the exact cycle of the capture is not visible at the ports.
- The three corners' SPEF files hold the same wires, since ASAP7 has one set
  of extraction rules. The shift-mode standalone constraints leave the clock
  gates' test enables unknown, so that plain OpenSTA times the registers
  behind the gates; OpenSTA warns once for each gate, and a top that times
  the block flat in shift mode must do the same. The view check compares
  counts of timed endpoints, not their lists. Shift hold with an ideal clock
  edge at the ports read negative on route-09; the top must give the clock
  ports a real edge.
- The four-state check covers power-up, a burst, a drain and the exit from
  scan, not every reset offset; the scan flush runs without cell delays.
- Assertions in the RTL written in combinational blocks fire at time zero
  when the RTL starts from random state, which sign-off's runs do not do.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants through sign-off, the patched copy's bench, the locked files of release 1.2's configuration, throughput at three queue depths, the flow to global placement, equivalence, early sign-off, floorplan check; ends with a tally |
| `make place` | synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make route`, `make gds` | clock tree, routing and the merged GDS; routing ends with the worst paths of each mode and of the known risks in `build/flow/route/worst_paths.txt` |
| `make worst-paths`, `make hold-classes` | the worst-path report again, and hold-critical ends and hold cells by class at each stage |
| `make signoff` | release 1.0's layout to GDS, the release 1.1 ECO on it and the release 1.2 swap on that, the hand-off views of all three, then the whole sign-off and the own checks of each, with a tally (`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`; a release run is `signoff run CONFIG --release` on that build) |
| `make handoff` | GDS, LEF, netlists, SPEF for each corner, SDC and Liberty for each mode and corner, and the scan chains into `build/handoff/`, then the view check |
| `make release-views` | copies the checked LEF and Liberty into `views/` |
| `make throughput` | the bank and resident runs at 16, 32 and 48 queue entries with the simulator |
| `make scan-flush`, `make four-state`, `make check-targets` | the own checks, one at a time |
| `make BUILT_ONLY=1 scan-flush` (and the other own checks) | the check again on the files already built, remaking no stage before it |
| `make ir-map`, `make picture` | release 1.0's IR map and layout picture, written over the newer releases' in `doc/` |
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
| `model/` | protocol models |
| `constraints/` | one constraints file per mode |
| `flow/` | floorplan, grid, scan, clock tree, routing, report, ECO, swap and hand-off scripts and settings |
| `tools/` | everything that names the tool set, with versions, hooks and log excerpts |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of the three releases, their shared part, the ECO's frozen-layout exceptions and the locked limits |
| `views/` | the abstract and release 1.0's timing models (`make handoff`), release 1.1's in `release-1.1/` (`make eco-handoff`) and release 1.2's in `release-1.2/` (`make vt-handoff`) |
| `doc/` | specification, interface, review, verification, models, integration, pictures |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |
