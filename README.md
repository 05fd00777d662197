# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
at 800 MHz with eleven SRAM macros. It takes translated events from the ITS
translation stage, presents virtual interrupts to resident vPEs, records
interrupts of non-resident vPEs in their pending tables and rings their
doorbells, and recounts a vPE's highest-priority pending interrupt when it is
scheduled. Tables live in memory behind a 256-bit AXI4 master, and registers
are reached over a byte-wide register ring.

![Routed layout, run route-12](doc/layout.png)

*Routed block, run route-12, drawn by `make picture` from the routed DEF: the
eleven SRAMs along the north edge (light), the standard cells (grey, fill and
decap cells left out), the M8 and M9 power straps (the fine stripes), the
northeast keep-out (red) and the signal pins on all four edges.*

## Status

Release 1.0 is commit d27b8b1. It is signed off by two runs on one clean
clone with an empty build folder:

- `make signoff` with `SIGNOFF_ARGS=--record` on commit 1ba242a (run
  signoff-05, 41 minutes on 8 cores) rebuilt every stage from synthesis to
  the merged GDS and the hand-off views, ran the whole sign-off and gave
  `SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna,
  levels, record` in both modes at every corner, and all seven own checks
  passed. It wrote `runs/signoff.csv` and `doc/ir_map.png`, committed as
  d27b8b1.
- `signoff run signoff/mysore_vlpi.toml --release` on d27b8b1 with the same
  build (run release-1.0) gave `SIGNOFF PASS mysore_vlpi: 31 passed; not applicable: frozen, antenna, levels`, with the record check holding all 24 figures to `runs/signoff.csv` (39 minutes).

`runs/release-1.0.rst` keeps both runs' report lines. `signoff/pending` is
empty. Commits after d27b8b1 change documents only.

The RTL is frozen with 16 ingress queue entries and the outline of the
specification: die 232.146 um by 155.52 um, core 229.986 um by 151.2 um, set
at 53% utilization and 3:2 by the synthesis at that depth (run synth-03). The
freeze was declared once before with a larger die, from a synthesis at 32
entries made before the queue depth was set. After freeze an RTL change needs
a reason from a report, a review case or a failing test, named in its commit.

The hand-off views for chip integration are built by `make handoff`; the
abstract and the six timing models are committed in `views/`, and sign-off
holds them to the ones a clean build makes. `doc/integration.rst` is the
integrator's guide.

## Targets and results

Figures come from sign-off run signoff-05 (commit 1ba242a, layout route-12)
unless the last column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, func / shift | 0 or better | +286.7 ps / +865.3 ps | signoff-05 |
| hold, FF, func / shift | 0 or better | +6.3 ps / +6.3 ps | signoff-05 |
| resident events | at least 1.0 a cycle | 1.0 at 16, 32 and 48 entries | bench `resident`, `make throughput` |
| events on one pending bank | at least 0.5 a cycle | 0.500 at 16, 32 and 48 entries | bench `bank`, `make throughput` |
| recount words | at least 1.0 a cycle | 1.0 | bench `recount` |
| hit latency | at most 7 cycles | 5 | bench, largest over all runs |
| clock insertion, SS | at most 300 ps | 264.3 ps latest arrival (route-12, `make check-targets`), 221.4 ps mean | signoff-05 |
| port registers from the mean arrival | at most 62.5 ps | 13.4 ps at SS | release-1.0, route-12 |
| clock slew, TT | at most 60 ps | 26.5 ps | release-1.0, route-12 |
| SLVT share | at most 28% of instances | 3.4% of 63,841 | route-12, `make check-targets` |
| utilization | 53% at start | 53.0% of the core at synthesis, 58.0% routed | synth-03, route-12 |
| die area | at most 37,408.4 um2 | 36,103 um2 | signoff-05 |
| signal layers | M1 to M7 | M2 to M7 | route-12 |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times) | 0.61% VDD (4.30 mV), 0.59% VSS (4.11 mV) from seven VDD and seven VSS bumps | grid-02 |
| power, workload window, TT | none | 33.7 mW, of which 21.7 mW in the SRAMs and 5.2 mW in the clock | signoff-05 |
| router violations, DRC | 0 | 0 and 0 (86,288 markers of stock-block rules not judged) | signoff-05 |
| coverage | 90% of lines and branches | 98.6% and 98.2% | signoff-05 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 17 of 20 | signoff-05 |
| instances | about 48,000 (limit 96,000) | 55,872 after synthesis; 63,841 routed, 68,419 with taps | synth-03, route-12 |

Sizes by class (logic, flops, clock gates, clock buffers, hold cells, taps)
after synthesis and routing are in the specification's Floorplan section. The
IR map at the workload's peak, with the power behind it, is
`doc/ir_map.png` (`make ir-map` from run signoff-05). The block is flat, so
timing across a hierarchy does not apply to it.

## What is closed and what is open

Closed:
- specification, interface, review table (with the 19 cases of the review of
  the power-on reset, the gated scan ports, the clock gate swap, the queue
  depth and the outline) and protocol models (`make model`)
- full-size RTL and self-checking testbench, twelve runs, coverage and
  mutants above their bars, throughput at 16, 32 and 48 queue entries, BIST
  with a failing SRAM of each type, in the landing checks
- constraints by mode, with no multicycle or false path inside a clock
- synthesis, floorplan, power grid fed from the bumps, scan swap and
  eight-chain stitch by clock gate, placement, clock tree, routing with no
  router violation, GDS, and the worst paths of each routed run
- the whole sign-off in both modes at every corner, and the release run (see
  Status)
- the project's own checks, all passing in run signoff-05 and entered as
  sign-off faults: floorplan and scan targets, Vt mix and insertion delay,
  scan flush of all eight chains on the final netlist, four-state reset check
  on RTL and netlist, hand-off views with their check, IR map
- hand-off views: GDS, abstract with the keep-out open and the supply straps
  as pins, netlists with and without physical cells, SPEF per corner, a
  Liberty model and a standalone SDC per mode and corner, the scan chains

Open, and known weaknesses (each with its cause in `runs/` or `doc/`):
- The instance count, 63,841 routed (68,419 with taps), is above the plan's
  estimate of 48,000, though inside the limit of 96,000. Flops (13,164 against
  10,500) and hold cells (3,309) make most of the difference.
- Hits behind a parked miss are bounded by the 15 free queue entries, so
  intake under a miss is lower at 16 entries than at 32. The specification
  counts this as burst absorption; hit throughput without a miss is the same
  at every depth (review case AR1).
- Four mutants survive of 30 (a one-cycle check-hold window, the fill lane
  index bit 8, the BIST flush count, the inverted clock of one summary
  register), with reasons from reading the RTL and, for the last, equal port
  values in both simulators, not a proof.
- Hold at FF is +6.3 ps, with a 2 ps flow margin chosen from three
  flow-to-sign-off gaps; flat timing at a top may read a few ps worse. The
  remaining shift hold cells sit on 1,188 chain links between clock gates,
  which a lockup latch would remove.
- The clock trunks have double spacing but not double width, because M5 and
  M6 have no vias that wide.
- Global route ends with 136 gcell edges over the router's adjusted capacity,
  all with physical tracks free, and detailed routing ends clean.
- Power and IR drop rest on typical-only SRAM views and leave out glitch
  power, so they are estimates. The worst VDD drop sits at the east end of
  the SRAM band, 33 um from the nearest VDD bump, since the VDD site over the
  keep-out feeds the monitor. Release 1.0 was signed off with a feed list that
  took (175, 125) for the monitor's site and left out the bumps at (175, 125),
  (225, 25) and (225, 75), with a drop of 0.64% on VDD and 1.11% on VSS
  (run grid-02). The DRC deck does not judge the 86,288 markers in the
  rules that stock ASAP7 blocks also break.
- The interface reports which SRAM failed BIST, not the failing address.
- The three corners' SPEF files hold the same wires, since ASAP7 has one set
  of extraction rules. The shift-mode standalone constraints leave the clock
  gates' test enables unknown, so that plain OpenSTA times the registers behind
  the gates. OpenSTA warns once for each of the 1,210 gates, and a top that
  times the block flat in shift mode must do the same. Shift hold with
  an ideal clock edge at the ports read negative on route-09; the top must
  give the clock ports a real edge.
- The four-state check covers power-up, a burst, a drain and the exit from
  scan, not every reset offset; the scan flush runs without cell delays.
- Assertions in the RTL written in combinational blocks fire at time zero
  when the RTL starts from random state, which sign-off's runs do not do.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants through sign-off, throughput at three queue depths, the flow to global placement, equivalence, early sign-off, floorplan check; ends with a tally |
| `make place` | synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make route`, `make gds` | clock tree, routing and the merged GDS; routing ends with the worst paths of each mode and of the known risks in `build/flow/route/worst_paths.txt` |
| `make worst-paths`, `make hold-classes` | the worst-path report again, and hold-critical ends and hold cells by class at each stage |
| `make signoff` | the layout to GDS and the hand-off views, then the whole sign-off and the own checks, with a tally (`SIGNOFF_ARGS="--release --record"` for a release) |
| `make handoff` | GDS, LEF, netlists, SPEF for each corner, SDC and Liberty for each mode and corner, and the scan chains into `build/handoff/`, then the view check |
| `make release-views` | copies the checked LEF and Liberty into `views/` |
| `make throughput` | the bank and resident runs at 16, 32 and 48 queue entries with the simulator |
| `make scan-flush`, `make four-state`, `make check-targets` | the own checks, one at a time |
| `make BUILT_ONLY=1 scan-flush` (and the other own checks) | the check again on the files already built, remaking no stage before it |
| `make ir-map`, `make picture` | the IR map and the layout picture in `doc/` |
| `make bench` | the testbench runs, coverage and mutants through sign-off |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

The test command is `make ci`. `build/` may be a link to a folder outside the
checkout. The flow needs the installed tools described in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
ImageMagick for the picture, Verilator, Python 3 with NumPy and KLayout, and
the `signoff` command, which is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `files.f` gives the order |
| `tb/` | reference model, AXI memory and monitor, SRAM models, testbench, scan flush and four-state benches |
| `model/` | protocol models |
| `constraints/` | one constraints file per mode |
| `flow/` | floorplan, grid, scan, clock tree, routing, report and hand-off scripts and settings |
| `tools/` | everything that names the tool set, with versions, hooks and log excerpts |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | the release abstract and timing models, written by `make handoff` |
| `doc/` | specification, interface, review, verification, models, integration, pictures |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |
