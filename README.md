# Mysore-VLPI

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service: a flat ASAP7 block
at 800 MHz with eleven SRAM macros. It takes translated events from the ITS
translation stage, presents virtual interrupts to resident vPEs, records
interrupts of non-resident vPEs in their pending tables and rings their
doorbells, and recounts a vPE's highest-priority pending interrupt when it is
scheduled. Tables live in memory behind a 256-bit AXI4 master, and registers
are reached over a byte-wide register ring.

![Routed layout, run route-09](doc/layout.png)

*Routed design, run route-09, drawn by `make picture`: the SRAM band along
the north edge with its channels, the northeast keep-out, and the cell
density of the logic (placement density map).*

## Status

The RTL is frozen, with the outline of the specification: die 234.036 um by
159.84 um, core 231.876 um by 155.52 um, set at 53% utilization and 3:2 by
the first full synthesis. After freeze an RTL change needs a reason from a
report, a review case or a failing test, named in its commit.

The design is signed off. `make signoff` on a clean clone of commit 5cf7bc3,
with an empty build folder, rebuilt every stage to GDS and gave `SIGNOFF PASS
mysore_vlpi: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record` in both modes at every corner (run signoff-04, about 42
minutes on 8 cores), and all six own checks passed. That run
wrote `runs/signoff.csv`, which later runs are held to. `signoff/pending` is
empty.

## Targets and results

Figures come from `make signoff` run on a clean clone of commit 5cf7bc3
(sign-off run signoff-04 on layout run route-09, recorded in
`runs/signoff.csv`), unless the last column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, func / shift | 0 or better | +315.7 ps / +869.5 ps | signoff-04 |
| hold, FF, func / shift | 0 or better | +5.3 ps / +5.3 ps | signoff-04 |
| resident events | at least 1.0 a cycle | 1.0 | bench `resident` |
| events on one pending bank | at least 0.5 a cycle | 0.501 | bench `bank` |
| recount words | at least 1.0 a cycle | 1.0 | bench `recount` |
| hit latency | at most 7 cycles | 5 | bench, largest over all runs |
| clock insertion, SS | at most 300 ps | 286.0 ps latest arrival, 235.9 ps mean | route-09, `make check-targets` |
| port registers from the mean arrival | at most 62.5 ps | passes sign-off's clocks check (11.5 ps by the flow's clock report) | signoff-04, route-09 |
| clock slew, TT | at most 60 ps | passes sign-off's clocks check (47.9 ps at the worst corner by the flow's report) | signoff-04, route-09 |
| SLVT share | at most 28% of instances | 3.5% of 70,705 | route-09, `make check-targets` |
| utilization | 53% at start | 53% of the core at synthesis, 58.7% routed | synth-01, route-09 |
| signal layers | M1 to M7 | M2 to M7 | route-09 |
| static IR drop at the workload's power | at most 2.4% (3% at 1.25 times) | 0.98% VDD (6.84 mV), 0.86% VSS (6.04 mV) | signoff-04 |
| power, workload window, TT | none | 34.5 mW, of which 21.8 mW in the SRAMs | signoff-04 |
| router violations, DRC | 0 | 0 and 0 | signoff-04 |
| coverage | 90% of lines and branches | 98.8% and 98.3% | signoff-04 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 80% | signoff-04 |
| instances | about 48,000 (limit 96,000) | 60,477 after synthesis, 70,705 routed | signoff-04 |

The IR map at the workload's peak, with the power behind it, is
`doc/ir_map.png` (`make ir-map` from the sign-off run). The block is flat, so
timing across a hierarchy does not apply to it.

## What is closed and what is open

Closed:
- specification, interface, review table and protocol models (`make model`)
- full-size RTL and self-checking testbench, twelve runs, coverage and
  mutants above their bars, in the landing checks
- constraints by mode, with no multicycle or false path inside a clock
- synthesis, floorplan, power grid fed from the bumps, scan swap and
  eight-chain stitch, placement, clock tree, routing with no router
  violation, GDS
- the whole sign-off in both modes at every corner (see Status)
- the project's own checks, all passing in run signoff-04: floorplan and scan
  targets, Vt mix and insertion delay, scan flush of all eight chains on the
  final netlist, four-state reset check on RTL and netlist, hand-off views
  with their check

Open, and known weaknesses (each with its cause in `runs/` or `doc/`):
- The instance count, 70,705 routed, is well above the plan's estimate of
  48,000, though inside the limit of 96,000.
- A queue of 16 entries, which comes nearest the instance estimate, leaves the
  one-bank figure at 0.498, so the RTL keeps 32 (run synth-02). The cause has
  not been found.
- Four mutants survive of 30 (memory-port arbitration order, a one-cycle
  check-hold window, the fill lane index bit 8, the BIST flush count), with
  reasons from reading the RTL rather than a proof (`doc/verification.rst`).
- The clock trunks have double spacing but not double width, because M5 and
  M6 have no vias that wide.
- Global route ends with about 110 gcell edges over the router's adjusted
  capacity, all with physical tracks free, and detailed routing ends clean.
- Power and IR drop rest on typical-only SRAM views and leave out glitch
  power, so they are estimates. The DRC deck ran on 77 of the die's 384
  windows, and 90,646 markers in 15 rules that stock ASAP7 blocks also break
  are not judged.
- Only the functional mode has a timing model among the hand-off views, and
  the three corners' SPEF files hold the same wires, since ASAP7 has one set
  of extraction rules.
- The four-state check covers one power-up reset with light traffic, and the
  scan flush runs without cell delays.
- Assertions in the RTL written in combinational blocks fire at time zero
  when the RTL starts from random state, which sign-off's runs do not do.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants through sign-off, the flow to global placement, equivalence, early sign-off, floorplan check; ends with a tally |
| `make place` | synthesis, floorplan, grid, scan and global placement into `build/flow/` |
| `make route`, `make gds` | clock tree, routing and the merged GDS |
| `make signoff` | the layout to GDS, then the whole sign-off and the own checks, with a tally |
| `make handoff` | GDS, LEF, netlist, SDC by mode, and SPEF and Liberty for each corner into `build/handoff/` |
| `make scan-flush`, `make four-state`, `make check-targets` | the own checks, one at a time |
| `make ir-map`, `make picture` | the IR map and the layout picture in `doc/` |
| `make bench` | the testbench runs, coverage and mutants through sign-off |
| `make model` | the protocol models (outside CI, needs the Debian package rumur) |

The test command is `make ci`. `build/` may be a link to a folder outside the
checkout. The flow needs the installed tools described in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
Verilator, Python 3 with NumPy and KLayout, and the `signoff` command, which
is the project's sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `files.f` gives the order |
| `tb/` | reference model, AXI memory and monitor, testbench, scan flush and four-state benches |
| `model/` | protocol models |
| `constraints/` | one constraints file per mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and hand-off scripts and settings |
| `tools/` | everything that names the tool set, with versions and log excerpts |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review, verification, models, integration, pictures |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `tests/cases/` | inputs the project writes for its own checks |
