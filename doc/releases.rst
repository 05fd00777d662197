Releases
========

Mysore-VLPI is the virtual LPI delivery engine of one I/O quadrant of a
128-core server processor's interrupt translation service, a flat ASAP7 block
with eleven SRAM macros. Release 1.0 is the block at 800 MHz. Release 1.1
adds ``BIST_FAIL`` to it as an ECO, and release 1.2 swaps cells of
release 1.1 to a higher threshold voltage. Release 2.0 is the 1 GHz speed
grade. It has release 1.1's function, ``BIST_FAIL`` included, implemented
anew from synthesis on and signed off at 1.0 ns at SS 0.63 V 100 C, in
release 1.0's outline and with its pin positions, so that it takes
release 1.0's place in the quadrant. Release 3.0 is release 2.0 in a 3:2
outline of 30,994 um2, 14% smaller, with its own pins, bump sites, grid and
abstract. Release 3.1 is release 3.0 with 57 groups of spare cells in its
base layers, so that a later change can be made in metal and vias alone; it
replaces release 3.0 in place, with the same abstract. Release 3.2 is release
3.1 with six faults of the function mended, built anew from synthesis, and
replaces release 3.1 in place. Releases 1.0 to 3.1 carry those six faults.
Release 3.3 is release 3.2 with resident clears to words that hold pending
bits merged in the pending read-modify-write queue, so that a stream of them
to one bank runs at one a cycle. Release 3.4 is release 3.3 with the pending
banks served apart, so that events run at one a cycle with the banks in any
order. Both are built anew from synthesis and replace the release before
them in place. Releases 1.0 to 3.2 carry the slow clears that release 3.3
mends, and releases 1.0 to 3.3 the head-of-queue wait that release 3.4
mends. Release 3.4 still misses the requirements' rates on two streams, and
its sign-off stands open on the goal of one resident event a cycle (section
Release 3.4).


.. list-table::
   :header-rows: 1

   * - Release
     - What it is
     - Commit
     - Configuration
     - State
     - Runs
   * - 1.0
     - the block at 800 MHz
     - d27b8b1
     - ``mysore_vlpi``
     - signed off and released at 800 MHz, passed again
     - signoff-05, release-1.0, signoff-08
   * - 1.1
     - release 1.0 with ``BIST_FAIL`` added as an ECO
     - 3fd1bef
     - ``mysore_vlpi_eco``
     - signed off and released at 800 MHz, passed again
     - signoff-06, release-1.1, signoff-08
   * - 1.2
     - release 1.1 with cells swapped to a higher threshold voltage
     - b3346e4
     - ``mysore_vlpi_vt``
     - SIGNOFF OPEN on its leakage goal alone, not released
     - signoff-07, signoff-08
   * - 2.0
     - release 1.1's function at 1 GHz in release 1.0's outline
     - 7e6974c
     - ``mysore_vlpi_1g``
     - signed off and released at 1 GHz
     - signoff-08, release-2.0
   * - 3.0
     - release 2.0 in the compact outline (214.164 x 144.72 um)
     - 92a9c6c
     - ``mysore_vlpi_compact``
     - signed off and released at 1 GHz, passed again
     - signoff-09, release-3.0, signoff-10
   * - 3.1
     - release 3.0 with spare cells for metal-only changes
     - 7a42567
     - ``mysore_vlpi_spare``
     - signed off and released at 1 GHz (see below for the fault items)
     - signoff-10, release-3.1
   * - 3.2
     - release 3.1 with six faults of the function mended
     - 6323803
     - ``mysore_vlpi_fix``
     - signed off and released at 1 GHz
     - s32-01-signoff, release-3.2
   * - 3.3
     - release 3.2 with resident clears to pending words at one a cycle
     - 252b391
     - ``mysore_vlpi_clear``
     - signed off and released at 1 GHz, passed again
     - s33-01-signoff, release-3.3, signoff-12
   * - 3.4
     - release 3.3 with the pending banks served apart
     - cd14c3a
     - ``mysore_vlpi_banks``
     - SIGNOFF OPEN on its resident rate goal alone, not signed off
     - s34-01-signoff-2, s34-01-signoff-3

Sources
-------

The frozen RTL and testbench of release 1.0 are in ``rtl/`` and ``tb/``, and
release 1.1's patches in ``eco/``. All of them are locked. Release 2.0
applies its one RTL change, ``release-2.0/record_gate.patch``, after the
release 1.1 patches to a copy in ``build/1g``. It then runs release 1.0's
stages on that copy with its own settings (``flow/1g/``) and constraints
(``constraints/release-2.0/``). Release 3.0 takes release 2.0's copy into
``build/compact`` and runs the same stages with the compact outline's
settings (``flow/compact/``) and release 2.0's constraints. Release 3.1
takes release 3.0's copy into ``build/spare`` and runs release 3.0's stages
with the spare stage after global placement (``flow/spare/``). Release 3.2
applies the patches of ``release-3.2/`` to release 3.0's copy in
``build/fix`` and runs release 3.1's stages on it (``flow/fix/``). Release
3.3 applies the patches of ``release-3.3/`` to release 3.2's copy in
``build/clear`` (``flow/clear/``), and release 3.4 those of ``release-3.4/``
to release 3.3's copy in ``build/banks`` (``flow/banks/``), each with release
3.1's stages.

The specification (sections Release 2.0 and Release 3.0) gives the plans for
releases 2.0 and 3.0, and the design review their cases (G1 to G4 and GR1 to
GR10, C1 to C5 and R3-1 to R3-9); section Release 3.1 and cases S1 to S6
and R31-1 to R31-10 do the same for release 3.1. Sections Release 3.2 to
Release 3.4 of the specification give the patches of the three mended
releases. The integration notes are the integrator's
guide, with a section on what changes with each of them.

Sign-off of releases 3.3 and 3.4
--------------------------------

Release 3.3 is built from commit 252b391 and release 3.4 from commit
2f8a9db, each as a new run of release 3.1's implementation on its patched
copy (runs s33-01 and s34-01). On each working build,
``signoff run CONFIG --record`` gave SIGNOFF PASS with 30 checks and wrote
the release's 22 figures into ``runs/signoff.csv`` (runs s33-01-signoff and
s34-01-signoff), and ``signoff run CONFIG --release`` then gave SIGNOFF PASS
with 31 checks, all 11 faults and the record of 24 figures among them (runs
release-3.3 and release-3.4). Each release's own checks passed on that
build: floorplan, spares, targets, equivalence, early sign-off, scan flush,
four-state reset, hit latency, the tests before and after, throughput at
three queue depths, clock gating, bump sources, drop at each site, SRAM
margin, IR map and views. The landing checks passed on clean clones (runs
ci-s33-1 and ci-s34-2, 57 of 57 in 13.4 minutes for release 3.4).

Commit cd14c3a makes release 3.4's resident figure the lowest over every
resident stream of its bench, resident clears to random words of one pending
bank included. On the rebuilt s34-01 layout, byte for byte the same,
``signoff run signoff/mysore_vlpi_banks.toml --record`` gave SIGNOFF OPEN
with 29 checks passed and the goal of one resident event a cycle failing at
0.559, as the pending list holds (run s34-01-signoff-2), and a plain
``signoff run`` gave SIGNOFF OPEN with 30 checks passed, the record 24 of 24
and faults 11 of 11 among them (run s34-01-signoff-3). Release 3.4 is
therefore not signed off.

Commit 7e32d4e was signed off whole with a plain ``make signoff``, with
no arguments, on a clean clone with an empty build folder and an empty HOME
(run signoff-12). The run is named in the IR maps of releases 3.0 to 3.4 by
``RUN_NAME``, which defaults to ``signoff-`` and the commit's short hash. It
built all nine releases with their hand-off views and ran the whole sign-off
and the own checks of each in 244 minutes on 15 cores. It gave SIGNOFF PASS
for releases 1.0, 1.1, 2.0 and 3.0 to 3.4 and SIGNOFF OPEN for release 1.2
on its leakage goal alone, as recorded, with release 3.4's bench of that
commit, and 142 of 142 steps passed, the
tests before and after of releases 3.2 to 3.4 and release 3.1's dry run
among them. In each of the nine sign-offs the record check passed, 24 of 24,
with every figure equal to the one in ``runs/signoff.csv``. Release 3.4's two
listed misses failed in its tests before and after as that check requires
(0.559 and 0.964 a cycle against one). Commit 483ddcb then kept the
default name to ``make signoff`` alone, so that the IR map targets of
releases 3.0 to 3.4 still stop without ``RUN_NAME``, and added
``make check-signoff-name`` to the landing checks; the whole command was not
run again for it. The landing checks then passed 58 of 58 in 9.8 minutes on
a clean clone of commit ec08d67 with an empty HOME (run ci-41-1).

Sign-off of release 3.2
-----------------------

Release 3.2 is built from commit 6323803. On its working build (layout
s32-01, with release 3.1 rebuilt beside it byte for byte),
``signoff run signoff/mysore_vlpi_fix.toml --record`` gave SIGNOFF PASS with
30 checks and wrote release 3.2's 22 figures into ``runs/signoff.csv`` (run
s32-01-signoff). ``signoff run signoff/mysore_vlpi_fix.toml --release`` on
the same build then gave SIGNOFF PASS with 31 checks, all 11 faults and the
record among them (run release-3.2). Release 3.2's own checks passed on that
build: floorplan, spares, targets, scan flush, four-state reset, hit latency,
the tests of the mended faults before and after, throughput at three queue
depths, clock gating, bump sources, drop at each site, SRAM margin, IR map
and views.

Commit b82736a was then signed off whole: ``make signoff RUN_NAME=signoff-11
SIGNOFF_ARGS=--record`` on a clean clone with an empty build folder and an
empty HOME (run signoff-11) built all seven releases with their hand-off
views and ran the whole sign-off and the own checks of each in 239 minutes
on 15 cores. It gave SIGNOFF PASS for releases 1.0, 1.1, 2.0, 3.0, 3.1 and
3.2 and SIGNOFF OPEN for release 1.2 on its leakage goal alone, as recorded,
and 98 of 98 steps passed, release 3.1's fault items and dry run and release
3.2's tests of the mended faults among them. Every figure it recorded equals
the one in ``runs/signoff.csv``, and releases 3.1 and 3.2 equal their working
builds byte for byte but for the dates in the GDS headers.

The landing checks (``make ci``) passed 37 of 37
on clean clones with an empty HOME, in 14.9 minutes for commit 6323803 beside
the record run and in 11.4 minutes alone for commit 000ac5f. In the landing
check of commit d26c6ae the check ``early`` failed, since the five layouts'
checks wrote the SRAM views side by side and one read the generator's refusal
half written. Commit b82736a writes the views once ahead of those checks and
each under a name of its own, and ``make ci`` then passed 37 of 37 in 12.8
minutes on a clean clone (run ci-s32-3).

Sign-off of all six releases
----------------------------

Release 3.1 is built from commit 1c8f465. We ran
``make signoff RUN_NAME=signoff-10 SIGNOFF_ARGS=--record`` on a clean clone of
that commit with an empty build folder and an empty HOME (run signoff-10). It
wrote the patched copies once, built all six releases, releases 2.0, 3.0 and
3.1 from synthesis beside releases 1.0 to 1.2, with the hand-off views of
each, and ran the whole sign-off and the own checks of each, release 3.1's
dry run of a metal-only change among them, in 209 minutes on 15
cores. The outcome was as follows:

- SIGNOFF PASS for release 3.0 (``mysore_vlpi_compact``, 30 checks), release
  2.0 (30), release 1.0 (30) and release 1.1 (31)
- SIGNOFF OPEN for release 1.2 on its leakage goal alone, as recorded
- SIGNOFF FAIL for release 3.1 (``mysore_vlpi_spare``) on its fault items
  alone: 29 checks passed, and 9 of its 11 planted faults were caught. The
  two spare check faults could not be planted, because their build wrote its
  list copy into ``build/spare/spares``, which no spare check had yet made
  when sign-off ran. Commit 7a42567 makes the generator create its folders.
- 75 of 76 builds, hand-offs, sign-offs and own checks passed, release 3.1's
  sign-off the one failure; its dry run's four steps passed
- the routed DEFs and netlists of releases 1.0 to 3.0 equal those of run
  signoff-09 byte for byte, and sign-off wrote the same figures for them

Then, with commit 7a42567 pulled into the same clone,
``signoff run signoff/mysore_vlpi_spare.toml --release`` on that build (run
release-3.1) gave SIGNOFF PASS with 31 checks, all 11 faults and the
record of 24 figures among them, with nothing open. The record of run release-3.1 keeps the
report lines, and the records of runs s31-01 and s31-dry-run the layout runs
and the dry run that led there. Release 3.1's SIGNOFF PASS within one
clean-clone ``make signoff`` came with run signoff-11, of commit b82736a.

The landing checks (``make ci``) passed 27 of 27 in 11.3 minutes on a clean
clone of commit 2d8510c with an empty HOME, with release 3.1's lock check,
placement, spare stage, equivalence, early sign-off, floorplan check and
spare check among them.

Sign-off of release 3.0
-----------------------

Release 3.0 is built from commit 92a9c6c. We ran
``make signoff RUN_NAME=signoff-09 SIGNOFF_ARGS=--record`` on a clean clone of
that commit with an empty build folder and an empty HOME (run signoff-09). It
wrote the patched copies once, built all five releases, releases 2.0 and 3.0
from synthesis beside releases 1.0 to 1.2, with the hand-off views of each,
and ran the whole sign-off and the own checks of each in 96 minutes on 15
cores. The outcome was as follows:

- SIGNOFF PASS for release 3.0 (``mysore_vlpi_compact``, 30 checks), release
  2.0 (30), release 1.0 (30) and release 1.1 (31)
- SIGNOFF OPEN for release 1.2 on its leakage goal alone, as recorded
- 50 of 50 builds, hand-offs, sign-offs and own checks passed
- the routed DEFs and netlists of releases 1.0 to 2.0 equal those of run
  signoff-08 byte for byte, and sign-off wrote the same figures for them

Then ``signoff run signoff/mysore_vlpi_compact.toml --release`` on that build
(run release-3.0) gave SIGNOFF PASS with 31 checks, the record of 24 figures
among them, with nothing open. The record of run release-3.0 keeps the
report lines and the try that failed, and the record of runs c3-01 and c3-02
the layout runs that led there.

The commits after 92a9c6c add the clock targets' bad case, which ran on the
signoff-09 build afterwards, and the records, notes and IR map of these runs.
The landing checks (``make ci``) passed 20 of 20 in 8.9 minutes on a clean
clone of commit 9667021 with an empty HOME.

Sign-off of release 2.0
-----------------------

Release 2.0 is built from commit 7e6974c. We ran
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that commit with an
empty build folder and an empty HOME (run signoff-08). It built all four
releases, release 2.0 from synthesis beside releases 1.0 to 1.2, with the
hand-off views of each, and ran the whole sign-off and the own checks of each
in 117 minutes. The outcome was as follows:

- SIGNOFF PASS for release 2.0 (``mysore_vlpi_1g``, 30 checks), release 1.0
  (30) and release 1.1 (31)
- SIGNOFF OPEN for release 1.2 on its leakage goal alone, as recorded
- 35 of 35 builds, hand-offs, sign-offs and own checks passed

Then ``signoff run signoff/mysore_vlpi_1g.toml --release`` on that build (run
release-2.0) gave SIGNOFF PASS with 31 checks, the record of 24 figures among
them, with nothing open. The record of run release-2.0 keeps the report lines
and the tries that failed, and the record of run 1g-01 the five layout runs
that led there.

Of the commits after 7e6974c, those that record release 2.0 change only run
records, the README and the IR map, which that run drew. The landing checks
(``make ci``) passed 15 of 15 in 9.4 minutes on a clean clone of 7e6974c with
an empty HOME.

Release 3.4
-----------

.. figure:: layout.png

   Routed block of release 3.4 (run s34-01), drawn by ``make banks-picture``
   from the routed DEF, with each of the 57 spare groups marked at its flop.

Limits are those of release 3.3, the locked compact limits included, the
requirements' rates and the project's own targets. Figures are from run
s34-01-signoff (commit 2f8a9db, layout s34-01) unless the last column names
another run; runs s34-01-signoff-2 and s34-01-signoff-3 (commit cd14c3a)
made them again on the same layout, with the resident figure now taking the
one-bank stream; release 3.3's are from s33-01-signoff and s33-01, and the
figures of the new streams from release 3.4's testbench on release 3.3's RTL
(run s34-01, seed 1). Two streams miss the requirements' rates, and their
rows say so.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.3
     - Release 3.4
     - Run
   * - resident clears, banks in random order (``make banks-before-after``)
     - one a cycle, the test failing before the mend and passing after
     - 0.803 a cycle, the test fails
     - 1.000, the test passes
     - s34-01
   * - non-resident events, four banks in random order
     - one every two cycles a bank, up to one a cycle
     - 0.807, the test fails
     - 1.000, the test passes
     - s34-01
   * - resident clears from eight vPEs to one word index
     - one a cycle
     - 0.901, the test fails
     - 1.000, the test passes
     - s34-01
   * - resident clears to random words of one bank
     - one a cycle
     - 0.518, the test fails
     - missed: 0.559, the test fails
     - s34-01
   * - non-resident events, two banks in random order
     - one every two cycles a bank, so one a cycle
     - 0.671, the test fails
     - missed: 0.964, the test fails
     - s34-01
   * - die area, outline, pins, bump sites, abstract
     - release 3.0's
     - 30,994 um2, 214.164 x 144.72 um
     - the same; abstract byte for byte, twelve bump sites site for site
     - s34-01-signoff, ``make banks-views``, ``make banks-same-sources``
   * - setup, SS, func (1.0 ns) / shift
     - 0 or better
     - +40.4 / +537.9 ps
     - +40.9 / +522.0 ps
     - s34-01-signoff
   * - hold, FF / SS / TT, both modes
     - 0 or better, at least +7.0 ps at FF
     - +8.3 / +28.0 / +14.5 ps
     - +9.1 / +26.3 / +16.7 ps
     - s34-01-signoff
   * - power at the workload, TT
     - none
     - 42.32 mW
     - 44.34 mW
     - s34-01-signoff
   * - static IR drop at the workload's power
     - at most 2.4%
     - 1.16% VDD (8.12 mV), 1.29% VSS (9.00 mV)
     - 1.16% VDD (8.10 mV), 0.96% VSS (6.72 mV)
     - s34-01-signoff
   * - drop at each site on the placed grid (flow)
     - compared with release 3.3
     - 8.66 / 8.63 mV
     - 7.79 / 10.34 mV
     - s34-01, ``make banks-site-drop``
   * - hit latency, sets and clears
     - at most 7 cycles
     - 5 (6 with the slip)
     - 5 (6 with the slip)
     - s34-01-signoff, s34-01
   * - resident, bank and recount rates
     - 1.0, 0.5 and 1.0 a cycle
     - 0.521 with the one-bank stream (0.833 without it), 0.5, 1.0
     - missed: 0.559 with the one-bank stream (1.0 without it), 0.5, 1.0;
       bank 0.500 at 16, 32 and 48 entries, resident 0.554, 0.564 and 0.564
       as a listed miss
     - s34-01-signoff-2, s34-01-checks-2, ``make banks-throughput``
   * - cells
     - at most 96,000
     - 60,689 synthesized, 69,918 routed
     - 70,394 synthesized, 81,654 routed
     - s34-01-signoff
   * - placed utilization
     - release 3.0's 66.6% with the added cells (72.6%), within 2 points
     - 69.2%
     - 74.3%
     - s34-01
   * - coverage, lines / branches
     - at least 90%
     - 98.9 / 98.2%
     - 98.9 / 98.3%
     - s34-01-signoff
   * - mutants caught, all / control
     - at least 85% / 70%
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - s34-01-signoff
   * - clock insertion SS, clock slew, port registers, SLVT share
     - 300 ps, 60 ps, 50 ps, 28%
     - 264.1 ps, 38.1 ps, 16.7 ps, 4.4%
     - 288.9 ps, 39.2 ps, 10.4 ps, 4.7%
     - s34-01
   * - spare groups, farthest logic cell
     - all in place, within 20 um
     - 57, 15.4 um
     - 57, 15.6 um
     - s34-01
   * - SRAM margin at 1.5 times the view
     - a report
     - -1.6 ps
     - +23.0 ps
     - s34-01

The `IR map <ir_map.png>`__ of release 3.4 at the workload's peak was drawn by
``make banks-ir-map`` from run s34-01-signoff, whose name its title gives.
Releases 1.0 to 3.3 carry the wait behind the queue's head that release 3.4
mends. The run records s34-01 and release-3.4 hold the layout, the tests'
lines on both RTLs and the sign-off report lines.

Release 3.3
-----------

.. figure:: layout_3.3.png

   Routed block of release 3.3 (run s33-01), drawn by ``make clear-picture``
   from the routed DEF, with each of the 57 spare groups marked at its flop.

Limits are those of release 3.2, the locked compact limits included, and the
project's own targets. Figures are from run s33-01-signoff (commit
252b391, layout s33-01) unless the last column names another run;
release 3.2's are from s32-01-signoff and s32-01, and the figures of the new
stream from release 3.3's testbench on release 3.2's RTL (run s33-01).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.2
     - Release 3.3
     - Run
   * - resident clears to pending words over one bank (``make
       clear-before-after``)
     - one a cycle, the test failing before the mend and passing after
     - 0.558 a cycle, the test fails
     - 1.000, the test passes
     - s33-01
   * - die area, outline, pins, bump sites, abstract
     - release 3.0's
     - 30,994 um2, 214.164 x 144.72 um
     - the same; abstract byte for byte, twelve bump sites site for site
     - s33-01-signoff, ``make clear-views``, ``make clear-same-sources``
   * - setup, SS, func (1.0 ns) / shift
     - 0 or better
     - +26.8 / +503.5 ps
     - +40.4 / +537.9 ps
     - s33-01-signoff
   * - hold, FF / SS / TT, both modes
     - 0 or better, at least +7.0 ps at FF
     - +9.4 / +30.7 / +18.6 ps
     - +8.3 / +28.0 / +14.5 ps
     - s33-01-signoff
   * - power at the workload, TT
     - none
     - 41.85 mW
     - 42.32 mW
     - s33-01-signoff
   * - static IR drop at the workload's power
     - at most 2.4%
     - 1.04% VDD (7.25 mV), 1.19% VSS (8.36 mV)
     - 1.16% VDD (8.12 mV), 1.29% VSS (9.00 mV)
     - s33-01-signoff
   * - drop at each site on the placed grid (flow)
     - compared with release 3.2
     - 7.62 / 9.21 mV
     - 8.66 / 8.63 mV
     - s33-01, ``make clear-site-drop``
   * - hit latency, sets and clears
     - at most 7 cycles
     - 5 (6 with the slip)
     - 5 (6 with the slip)
     - s33-01-signoff, s33-01
   * - resident, bank and recount rates
     - 1.0, 0.5 and 1.0 a cycle
     - 0.565 with the new stream, 0.5, 1.0
     - 1.0 with the new stream, 0.5, 1.0; the same at 16, 32 and 48 entries
     - s33-01-signoff, ``make clear-throughput``
   * - cells
     - at most 96,000
     - 58,359 synthesized, 67,153 routed
     - 60,689 synthesized, 69,918 routed
     - s33-01-signoff
   * - placed utilization
     - release 3.0's 66.6% with the added cells (68.2%), within 2 points
     - 68.0%
     - 69.2%
     - s33-01
   * - coverage, lines / branches
     - at least 90%
     - 99.0 / 98.3%
     - 98.9 / 98.2%
     - s33-01-signoff
   * - mutants caught, all / control
     - at least 85% / 70%
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - s33-01-signoff
   * - clock insertion SS, clock slew, port registers, SLVT share
     - 300 ps, 60 ps, 50 ps, 28%
     - 276.1 ps, 47.1 ps, 19.2 ps, 3.8%
     - 264.1 ps, 38.1 ps, 16.7 ps, 4.4%
     - s33-01
   * - spare groups, farthest logic cell
     - all in place, within 20 um
     - 57, 15.6 um
     - 57, 15.4 um
     - s33-01
   * - SRAM margin at 1.5 times the view
     - a report
     - -51.1 ps
     - -1.6 ps
     - s33-01

The `IR map <ir_map_3.3.png>`__ of release 3.3 at the workload's peak was drawn by
``make clear-ir-map`` from run s33-01-signoff, whose name its title gives.
Releases 1.0 to 3.2 carry the slow resident clears that release 3.3 mends.
The run records s33-01 and release-3.3 hold the layout, the test's lines on
both RTLs and the sign-off report lines.

Release 3.2
-----------

.. figure:: layout_3.2.png

   Routed block of release 3.2 (run s32-01), drawn by ``make fix-picture``
   from the routed DEF, with each of the 57 spare groups marked at its flop.

Limits are those of release 3.1, the locked compact limits included, and the
project's own targets. Figures are from run s32-01-signoff (commit 6323803,
layout s32-01) unless the last column names another run; release 3.1's are
from signoff-10 and s31-02, and its function figures from release 3.2's
testbench on release 3.1's RTL (run s32-01).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.1
     - Release 3.2
     - Run
   * - tests of the six faults (``make fix-before-after``)
     - each fails before its mend and passes after
     - all six fail
     - all six pass
     - s32-01
   * - die area, outline, pins, bump sites, abstract
     - release 3.0's
     - 30,994 um2, 214.164 x 144.72 um
     - the same; abstract byte for byte, twelve bump sites site for site
     - s32-01-signoff, ``make fix-views``, ``make fix-same-sources``
   * - setup, SS, func (1.0 ns) / shift
     - 0 or better
     - +58.9 / +424.1 ps
     - +26.8 / +503.5 ps
     - s32-01-signoff
   * - hold, FF / SS / TT, both modes
     - 0 or better, at least +7.0 ps at FF
     - +9.3 / +27.8 / +17.2 ps
     - +9.4 / +30.7 / +18.6 ps
     - s32-01-signoff
   * - power at the workload, TT
     - none
     - 41.12 mW
     - 41.85 mW
     - s32-01-signoff
   * - static IR drop at the workload's power
     - at most 2.4%
     - 1.11% VDD (7.75 mV), 1.02% VSS (7.15 mV)
     - 1.04% VDD (7.25 mV), 1.19% VSS (8.36 mV)
     - s32-01-signoff
   * - drop at each site on the placed grid (flow)
     - compared with release 3.1
     - 10.17 / 8.42 mV
     - 7.62 / 9.21 mV
     - s32-01, ``make fix-site-drop``
   * - hit latency, sets and clears
     - at most 7 cycles
     - 5 for sets, 45 for a clear whose pending line is not cached
     - 5 (6 with the slip)
     - s32-01-signoff, s32-01
   * - resident, bank and recount rates
     - 1.0, 0.5 and 1.0 a cycle
     - 0.565 with clears to one bank, 0.5, 1.0
     - 1.0 with clears, 0.5, 1.0; the same at 16, 32 and 48 entries
     - s32-01-signoff, ``make fix-throughput``
   * - cells
     - at most 96,000
     - 56,949 synthesized, 66,306 routed
     - 58,359 synthesized, 67,153 routed
     - s32-01-signoff
   * - coverage, lines / branches
     - at least 90%
     - 98.6 / 97.9%
     - 99.0 / 98.3%
     - s32-01-signoff
   * - mutants caught, all / control
     - 85% / 70%
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - s32-01-signoff
   * - spare groups
     - as release 3.1
     - 57 groups, farthest logic cell 15.5 um
     - 57 groups, farthest logic cell 15.6 um
     - s32-01, ``make fix-check-spares`` (placed, tree, routed)
   * - clock insertion, SS / slew, worst corner
     - at most 300 / 60 ps
     - 289.2 / 46.1 ps
     - 276.1 / 47.1 ps
     - s32-01
   * - port registers from the mean arrival, SS / FF
     - at most 50 ps
     - 13.8 / 8.9 ps
     - 19.2 / 13.5 ps
     - s32-01
   * - SLVT share
     - at most 28%
     - 4.0%
     - 3.8%
     - s32-01
   * - keep-out, slot, pin order, SRAM orientation, layers, chains
     - as release 3.0
     - met
     - met
     - ``make fix-check-floorplan-routed``
   * - clock gating of the failure record
     - every record flop behind a gate
     - all 18
     - all 18
     - ``make fix-clock-gating``
   * - utilization
     - reported
     - 68.4% routed
     - 68.8% routed
     - s32-01
   * - SRAM margin at 1.5 times the view
     - a report
     - -17.8 ps
     - -51.1 ps
     - s32-01, ``make fix-sram-margin``
   * - router violations, DRC
     - 0
     - 0, 0 in 66 of 330 windows
     - 0, 0 in 66 of 330 windows
     - s32-01-signoff

The mends cost 32 ps of setup at SS. The worst path is the east input
``rd_virq_ready`` into the virtual interrupt skid buffer, as in release 3.1,
now with a hold buffer on it; the read of each slot's summary bit in the page
lookup adds about 1,000 of the 1,410 cells and drew the summary registers
away from the read-modify-write, whose worst path now runs from pending bank
0 to bank 2 and loses most at 1.5 times the SRAM view. The
`IR map <ir_map_3.2.png>`__ of release 3.2 at the workload's peak was drawn by
``make fix-ir-map`` from run s32-01-signoff, whose name its title gives.

Release 3.1
-----------

.. figure:: layout_3.1.png

   Routed block of release 3.1 (run s31-02), drawn by ``make spare-picture``
   from the routed DEF, with each of the 57 spare groups marked at its flop.
   Everything else is release 3.0's: SRAM band, grid, keep-out and pins.

Limits are those of release 3.0, the locked compact limits included, and the
project's own targets. Figures are from run signoff-10 (commit 1c8f465,
layout s31-02) unless the last column names another run; release 3.0's are
from signoff-09 and c3-02.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0
     - Release 3.1
     - Run
   * - die area, outline, pins, bump sites, abstract
     - release 3.0's
     - 30,994 um2, 214.164 x 144.72 um
     - the same; abstract byte for byte, twelve bump sites site for site
     - signoff-10, ``make spare-views``, ``make spare-same-sources``
   * - setup, SS, func (1.0 ns) / shift
     - 0 or better
     - +42.9 / +466.1 ps
     - +58.9 / +424.1 ps
     - signoff-10
   * - hold, FF / SS / TT, both modes
     - 0 or better, at least +7.0 ps at FF
     - +9.2 / +32.4 / +17.6 ps
     - +9.3 / +27.8 / +17.2 ps
     - signoff-10
   * - power at the workload, TT
     - none
     - 41.11 mW
     - 41.12 mW
     - signoff-10
   * - static IR drop at the workload's power
     - at most 2.4%
     - 1.24% VDD, 1.41% VSS
     - 1.11% VDD (7.75 mV), 1.02% VSS (7.15 mV)
     - signoff-10
   * - drop at each site on the placed grid (flow)
     - compared with release 3.0
     - 9.90 / 9.69 mV
     - 10.17 / 8.42 mV
     - s31-02, ``make spare-site-drop``
   * - hit latency, throughput
     - at most 7 cycles; 1.0, 0.5, 1.0 a cycle
     - 5 (6 with the slip); 1.0, 0.5, 1.0
     - the same
     - signoff-10
   * - cells
     - at most 96,000
     - 56,949 synthesized, 64,846 routed
     - 56,949 synthesized (the same netlist), 66,306 routed
     - signoff-10
   * - spare groups
     - every group present, in place, tied, outputs open; a full group within
       20 um of every logic cell; a column in every channel
     - none
     - 57 groups, 855 cells, 98.9 um2; farthest logic cell 15.5 um
     - s31-02, ``make spare-check-spares`` (placed, tree, routed)
   * - scan chains
     - every functional flop on a chain; spare flops apart
     - 8 chains
     - 8 chains, 57 spare flops off them
     - ``make spare-check-floorplan``, ``make spare-scan-flush``
   * - clock insertion, SS
     - at most 300 ps
     - 269.4 ps
     - 289.2 ps
     - s31-02
   * - clock slew, worst corner
     - at most 60 ps
     - 47.3 ps
     - 46.1 ps
     - s31-02
   * - port registers from the mean arrival, SS / FF
     - at most 50 ps
     - 13.3 / 9.2 ps
     - 13.8 / 8.9 ps
     - s31-02
   * - SLVT share
     - at most 28%
     - 3.8%
     - 4.0%
     - s31-02
   * - keep-out, M1 to M9; slot; pin order; SRAM orientation; layers
     - as release 3.0
     - met
     - met
     - ``make spare-check-floorplan-routed``
   * - clock gating of the failure record
     - every record flop behind a gate
     - all 18
     - all 18
     - ``make spare-clock-gating``
   * - utilization
     - reported
     - 68.0% routed
     - 68.4% routed
     - s31-02
   * - SRAM margin at 1.5 times the view
     - a report
     - +4.6 ps
     - -17.8 ps
     - s31-02, ``make spare-sram-margin``
   * - router violations, DRC
     - 0
     - 0, 0 in 66 of 330 windows
     - 0, 0 in 66 of 330 windows
     - signoff-10

The spares cost release 3.1 no setup (+58.9 ps against +42.9 ps, since the
placement around the fixed groups came out better at SS), 0.1 ps of hold at
FF in its favour, 20 ps of insertion delay and 612 more hold buffers after
the tree (1,461 against 849). The pending read-modify-write reads -17.8 ps at
1.5 times the SRAM view, a report and not a limit, as release 2.0's
-33.4 ps. The worst VDD point moved from over the tag SRAM to a clock leaf
buffer at the band's foot; the worst VSS point stays over the tag SRAM, where
a gap in the grid gives release 3.0's worst drop too (run s31-01).

The dry run of a metal-only change on a scratch copy of release 3.1 (run
s31-dry-run) put one group's inverter pair into a net on M1 to M3 with every
cell in its place, and passed its own frozen, equivalence, timing, routing,
electrical and deck checks. The `IR map <ir_map_3.1.png>`__ of release 3.1 at the
workload's peak was drawn by ``make spare-ir-map`` from run signoff-10, whose
name its title gives.

Release 3.0
-----------

.. figure:: layout_3.0.png

   Routed block of release 3.0 (run c3-02), drawn by ``make compact-picture``
   from the routed DEF. It shows the eleven SRAMs along the north edge
   (light), the standard cells (grey), the M8 and M9 power straps stopping at
   the northeast keep-out (red), and the signal pins on all four edges in
   release 1.0's order.

Limits are those of the compact configuration (``mysore_vlpi_compact``) and
its locked limits, and the project's own targets. Figures are from run
signoff-09 (commit 92a9c6c, layout c3-02) unless the last column names
another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - die area, outline
     - at most 31,000 um2; inside the slot of 214.2 x 144.8 um, long sides
       north and south
     - 30,994 um2; 214.164 x 144.72 um
     - signoff-09, ``make compact-check-floorplan``
   * - setup, SS 0.63 V 100 C, func (1.0 ns) / shift (10 ns)
     - 0 or better
     - +42.9 ps / +466.1 ps
     - signoff-09
   * - hold, FF / SS / TT, both modes
     - 0 or better; at least release 2.0's +7.0 ps at FF
     - +9.2 / +32.4 / +17.6 ps
     - signoff-09
   * - port budgets
     - west 450 ps, east 680 ps, south 560 ps outside; ring, scan, test 4.5 ns
     - met in both modes; worst ends +46.0 ps east, +68.9 ps south, +41.9 ps
       west (flow)
     - signoff-09, c3-02
   * - resident events, events on one pending bank, recount words
     - at least 1.0, 0.5 and 1.0 a cycle
     - 1.0, 0.5 and 1.0
     - signoff-09 (bench)
   * - hit latency
     - at most 7 cycles
     - 5, and 6 with the starvation slip
     - signoff-09, ``make compact-hit-latency``
   * - power, workload window, TT
     - none (SRAMs at 1 GHz: 1.875, 3.125, 1.25 mW)
     - 41.11 mW
     - signoff-09
   * - static IR drop at the workload's power
     - at most 2.4% (3% at 1.25 times)
     - 1.24% VDD (8.68 mV), 1.41% VSS (9.87 mV) from six VDD and six VSS
       sites
     - signoff-09
   * - drop at each site on the placed grid (flow, default activity)
     - compared with release 2.0
     - worst 1.57% VDD and 1.54% VSS, against 1.42% and 1.14% (VDD first
       given as 1.66% against 1.35%, see below)
     - c3-02, ``make compact-site-drop``
   * - clock insertion, SS
     - at most 300 ps
     - 269.4 ps
     - c3-02, ``make compact-check-targets``
   * - port registers from the mean arrival
     - at most 50 ps
     - 13.3 ps at SS, 9.2 ps at FF
     - c3-02
   * - clock slew
     - at most 60 ps at TT and the worst corner
     - 47.3 ps at the worst corner
     - c3-02
   * - SLVT share
     - at most 28% of instances
     - 3.8% of 64,846
     - c3-02
   * - clock gating of the failure record
     - every ``BIST_FAIL`` record flop behind a gate
     - all 18
     - ``make compact-clock-gating``
   * - keep-out
     - no cell and no shape of the block on M1 to M9
     - none, placed and routed; the abstract open on every layer
     - ``make compact-check-floorplan-routed``, ``make compact-handoff``
   * - pins
     - release 1.0's edges, layers and order
     - 121 west, 84 east, 698 south, 38 north, in order
     - ``make compact-check-floorplan``
   * - utilization
     - reported (53% at the start for releases 1.0 to 2.0)
     - 61.5% at synthesis, 67.1% placed, 68.0% routed
     - c3-02
   * - SRAM margin (1.5 times the view, pending read-modify-write)
     - a report; release 2.0 read -33.4 ps
     - +4.6 ps
     - c3-02, ``make compact-sram-margin``
   * - signal layers
     - M1 to M7
     - within M7
     - signoff-09
   * - router violations, DRC
     - 0
     - 0 and 0 in the deck's sample of 66 of 330 windows
     - signoff-09
   * - instances
     - limit 96,000
     - 56,949 after synthesis, 64,846 placed and routed
     - signoff-09

The `IR map <ir_map_3.0.png>`__ of release 3.0 at the workload's peak, with the
power behind it, was drawn by ``make compact-ir-map`` from run signoff-09,
whose name its title gives.

Release 2.0
-----------

.. figure:: layout_2.0.png

   Routed block of release 2.0 (run 1g-05), drawn by ``make 1g-picture`` from
   the routed DEF. It shows the eleven SRAMs along the north edge (light), the
   standard cells (grey, fill and decap cells left out), the M8 and M9 power
   straps (the fine stripes), the northeast keep-out (red) and the signal pins
   on all four edges, where release 1.0 has them.

Limits are those of the 1 GHz configuration (``mysore_vlpi_1g``) and its
locked limits. Figures are release 2.0's from run signoff-08 (commit 7e6974c,
layout 1g-05), unless the last column names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - setup, SS 0.63 V 100 C, func (1.0 ns) / shift (10 ns)
     - 0 or better
     - +48.3 ps / +496.9 ps
     - signoff-08
   * - hold, FF / SS / TT, both modes
     - 0 or better
     - +7.0 / +16.9 / +14.8 ps
     - signoff-08
   * - port budgets
     - west 450 ps, east 680 ps, south 560 ps outside; ring, scan, test 4.5 ns
     - met in both modes; worst ends +46.6 ps east, +57.7 ps south, +57.8 ps
       west (flow)
     - signoff-08, 1g-05
   * - crossings and reset inputs
     - at most 1.0 ns
     - met; 81 crossings, each a synchronizer, a reset or a qualified word
     - signoff-08
   * - resident events
     - at least 1.0 a cycle
     - 1.0
     - bench ``resident``
   * - events on one pending bank
     - at least 0.5 a cycle
     - 0.5
     - bench ``bank``
   * - recount words
     - at least 1.0 a cycle
     - 1.0
     - bench ``recount``
   * - hit latency
     - at most 7 cycles
     - 5, and 6 with the starvation slip
     - bench; ``make 1g-hit-latency``
   * - power, workload window, TT
     - none (SRAMs at 1 GHz: 1.875, 3.125, 1.25 mW)
     - 40.98 mW, of which 26.7 mW in the SRAMs and 6.3 mW in the clock
     - signoff-08
   * - leakage, TT / SS / FF
     - none; RVT where paths have room
     - 1.512 mW at TT, of which 1.418 mW in the SRAMs; standard cells 93.9 /
       671.0 / 59.0 uW
     - signoff-08, ``make 1g-leakage``
   * - static IR drop at the workload's power
     - at most 2.4% (3% at 1.25 times)
     - 0.79% VDD (5.52 mV), 0.82% VSS (5.73 mV) from seven VDD and seven VSS
       bumps
     - signoff-08
   * - clock insertion, SS
     - at most 300 ps
     - 273.8 ps latest arrival, 217.2 ps mean
     - 1g-05, signoff-08
   * - port registers from the mean arrival
     - at most 50 ps
     - 11.7 ps at SS
     - signoff-08
   * - clock slew
     - at most 60 ps at TT
     - 25.4 ps at TT; 48.9 ps at the worst corner (``make 1g-check-targets``)
     - signoff-08, 1g-05
   * - SLVT share
     - at most 28% of instances
     - 4.3% of 64,989 (2,801); RVT 91.1%
     - 1g-05, ``make 1g-check-targets``
   * - clock gating
     - every register with an enable, ``BIST_FAIL`` included
     - 10,030 of 12,387 enable flops behind 1,229 gates, all 18 record flops
       among them
     - ``make 1g-clock-gating``
   * - utilization
     - 53% at start
     - 58.6% routed
     - signoff-08
   * - die area, outline, pins
     - at most 36,103.4 um2; release 1.0's
     - 36,103 um2; abstract equal to release 1.0's
     - signoff-08
   * - signal layers
     - M1 to M7
     - M2 to M7
     - signoff-08
   * - router violations, DRC
     - 0
     - 0 and 0 in the deck's sample of 77 of 384 windows (83,609 markers of
       stock-block rules not judged)
     - signoff-08
   * - coverage
     - 90% of lines and branches
     - 98.6% and 97.9%
     - signoff-08
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30 and 18 of 20
     - signoff-08
   * - instances
     - limit 96,000
     - 56,949 after synthesis, 64,989 placed and routed
     - signoff-08

The `IR map <ir_map_2.0.png>`__ of release 2.0 at the workload's peak, with
the power behind it, was drawn by ``make 1g-ir-map`` from run signoff-08. The
block is flat, so timing across a hierarchy does not apply to it.

Releases 1.0 and 1.1
--------------------

Releases 1.0 (commit d27b8b1) and 1.1 (commit 3fd1bef) stay signed off at
800 MHz. In run signoff-08 they rebuilt to the same abstract and timing models
as the committed ones, byte for byte, and sign-off wrote the same figures for
them as before. Release 1.1 signed off at +264 ps setup and +4.8 ps hold with
33.8 mW of workload power. The figures of the 800 MHz releases are in the
records of runs release-1.0 and release-1.1 and in the sign-off record
(``runs/signoff.csv``).

Release 1.2
-----------

Release 1.2 builds as recorded in run signoff-07. It is open on its leakage
goal alone, which no swap can reach because the SRAMs leak more than half of
release 1.1's figure. The row stays in the pending list (``tb/pending``), and
the record of run release-1.2 keeps its figures.
