release-3.1: signoff-10 and the release run on a clean clone
=============================================================

Release 3.1 was made on one clean clone of commit 1c8f465 with an empty build
folder and an empty HOME, on a new machine of the same kind as before.

``make signoff RUN_NAME=signoff-10 SIGNOFF_ARGS=--record`` (run signoff-10)
wrote the patched copies once, built releases 2.0, 3.0 and 3.1 from synthesis
to the merged GDS beside releases 1.0 to 1.2, made the hand-off views of all
six, and ran the whole sign-off and the own checks of each, release 3.1's dry
run of a metal-only change last, in 209 minutes on 15 cores (sign-off with 6
threads for releases 2.0 to 3.1 and 8 for the others, the dry run's with 6).
For about 20 minutes in its last hour, a second clean clone's ``make
signoff`` (of commit 7a42567) ran beside it and was stopped when the free
memory fell to 4 GB; that try is not counted.

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN mysore_vlpi_vt (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SIGNOFF PASS mysore_vlpi_1g: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL mysore_vlpi_spare (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
   PASS 3.1-build
   PASS 3.1-handoff
   FAIL 3.1-signoff (see build/signoff/own/3.1-signoff.log)
   PASS 3.1-spare-same-netlist
   PASS 3.1-spare-check-floorplan
   PASS 3.1-spare-check-floorplan-cases
   PASS 3.1-spare-check-floorplan-routed
   PASS 3.1-spare-check-spares
   PASS 3.1-spare-check-spares-cts
   PASS 3.1-spare-check-spares-routed
   PASS 3.1-spare-check-targets
   PASS 3.1-spare-check-targets-cases
   PASS 3.1-spare-scan-flush
   PASS 3.1-spare-four-state
   PASS 3.1-spare-hit-latency
   PASS 3.1-spare-clock-gating
   PASS 3.1-spare-same-sources
   PASS 3.1-spare-site-drop
   PASS 3.1-spare-sram-margin
   PASS 3.1-spare-ir-map
   PASS 3.1-spare-views
   PASS 3.1-spare-dry-run
   PASS 3.1-spare-dry-run-signoff
   PASS 3.1-spare-dry-run-moved-cell
   PASS 3.1-spare-dry-run-windows
   75 passed, 1 failed

The 50 lines of releases 1.0 to 3.0 and the step that writes the copies are
among the 75 that passed. Release 1.2 stays open on its leakage goal alone,
as in runs signoff-07 to signoff-09.

Release 3.1's sign-off failed on its fault items alone:

.. code-block:: text

   ERROR faults       9 of 11 items passed, 188 s
           error s31_spare_output_joined: the fault's build failed, which is no catch (...): FileNotFoundError: [Errno 2] No such file or directory: 'build/spare/spares/list_copy.txt'; ...
           error s31_spare_moved: the fault's build failed, which is no catch (...): FileNotFoundError: [Errno 2] No such file or directory: 'build/spare/spares/list_copy.txt'; ...
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The two spare faults write their copy of the spare list into
``build/spare/spares``. In the working build that folder existed from an
earlier spare check. In ``make signoff`` release 3.1's sign-off runs before
its own checks, so the folder did not yet exist in sign-off's copy of the
build and the fault could not be planted. Commit 7a42567 makes
``scripts/spare_cases.py`` create the folders of its outputs. Every other
check of the run passed, with the figures below.

The release run
---------------

Commit 7a42567 was pulled into the same clone, which changes no built file.
On that build, with the record of run signoff-10, ``signoff run
signoff/mysore_vlpi_spare.toml --release -j 8 --out build/signoff/release-3.1``
ran every check of release 3.1 again with the release bars in 42 minutes (run
release-3.1), beside the end of run signoff-10. Its report marks the run as a
release with no check left out. The faults check caught all 11 planted faults,
and the record check compared the 24 figures with the rows that run
signoff-10 wrote, which are committed unchanged:

.. code-block:: text

   PASS  lock (2 of 2), rebuilt (7 of 7), placement, size, structure, grid,
         design (14 of 14), crossings, equiv, macros (15 of 15), lvs,
         electrical (13 of 13), parasitics, slack (42 of 42), coverage,
         corners (11 of 11), bench (16 of 16), rtl, routing, exceptions,
         constrained (19 of 19), clocks (16 of 16), sdc (23 of 23), power,
         gatesim (24 of 24), drc, ir, mutants, goals (5 of 5)
   PASS  faults       11 of 11 items passed, 356 s
   PASS  record       24 of 24 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS mysore_vlpi_spare: 31 passed; not applicable: frozen, antenna, levels

A clean-clone ``make signoff`` of commit 7a42567, which would give release
3.1's SIGNOFF PASS inside that one command, was not run: it takes three and a
half hours, more than was left. Run signoff-11, of the later commit b82736a,
gave it.

Figures of release 3.1
----------------------

From run signoff-10's report (the same in release-3.1's) unless the row names
an own check of the same run, against release 3.0's in run signoff-09.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 3.0 (signoff-09)
     - Release 3.1 (signoff-10)
   * - die area
     - 31,000 um2
     - 30,994 um2
     - 30,994 um2
   * - setup at SS, func / shift
     - 0 or better
     - +42.9 / +466.1 ps
     - +58.9 / +424.1 ps
   * - setup at TT / FF, func
     - 0 or better
     - +118.2 / +151.6 ps
     - +125.4 / +154.3 ps
   * - hold at FF / SS / TT (both modes alike)
     - 0 or better, at least +7.0 ps at FF
     - +9.2 / +32.4 / +17.6 ps
     - +9.3 / +27.8 / +17.2 ps
   * - power in the workload window at TT
     - none
     - 41.11 mW: SRAMs 26.73, clock 6.60, internal 9.28, switching 5.31,
       leakage 1.51
     - 41.12 mW: SRAMs 26.73, clock 6.64, internal 9.28, switching 5.33,
       leakage 1.52
   * - static drop VDD / VSS
     - 2.4%
     - 1.24% (8.68 mV) / 1.41% (9.87 mV)
     - 1.11% (7.75 mV, clock leaf buffer at (106.488, 58.05)) / 1.02%
       (7.15 mV, at (31.455, 101.52) over the tag SRAM)
   * - drop at each site on the placed grid, worst VDD / VSS (flow, default
       activity, ``make spare-site-drop``)
     - compared
     - 9.90 / 9.69 mV (1.57% / 1.54% of 630 mV)
     - 10.17 / 8.42 mV (1.61% / 1.34%)
   * - SRAM margin on the pending read-modify-write
       (``make spare-sram-margin``)
     - a report
     - +4.6 ps
     - -17.8 ps
   * - record flops behind a gate (``make spare-clock-gating``)
     - all 18
     - 18
     - 18
   * - coverage, lines / branches
     - 90%
     - 98.6% / 97.9%
     - 98.6% / 97.9%
   * - mutants, all / control
     - 85% / 70%
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - synthesized cells, placed and routed instances
     - 96,000
     - 56,949; 64,846
     - 56,949; 66,306
   * - wire length
     - none
     - 556,119 um
     - 559,166 um
   * - DRC violations
     - 0
     - 0 (66 of 330 windows)
     - 0 (66 of 330 windows; 72,084 markers in 14 rules that stock blocks
       break, not judged)

The IR map (``doc/ir_map.png``) was drawn by ``make spare-ir-map`` from run
signoff-10's sign-off folder, and its title names run signoff-10. The IR
check passed in that run, whose only failure was the fault items. Release
3.0's map stays the one drawn from run signoff-09; run signoff-10 drew it again
in its build with its own name, and that copy is not committed.

Rebuilt files
-------------

The routed DEFs and netlists of releases 1.0 to 3.0 equal those of run
signoff-09 byte for byte (the checksums in the record of run release-3.0), and
the figures that sign-off wrote into ``runs/signoff.csv`` for them equal those
recorded before. Release 3.1's routed DEF and netlist equal those of the
working build of layout s31-02 on this machine:

.. code-block:: text

   4ba9275adbe09d9f321a5196f26ea335eb413b7e5692265c30fafe1ee7d10df4  build/spare/flow/route/mysore_vlpi.def
   3c6e833197c0bd9e5b56fb5a20d2bcf33477152e79ecde41de8dac3ed42b408a  build/spare/flow/route/mysore_vlpi.v

The six timing models and the spare list that ``make spare-views`` wrote
equal the committed ones in ``views/release-3.1/``, and the abstract that it
built equals ``views/release-3.0/mysore_vlpi.lef`` (sign-off's rebuilt check,
7 of 7).

The dry run in run signoff-10
-----------------------------

The four dry-run steps gave the figures of run s31-dry-run: the same chosen
net and group, four nets rerouted on M1 to M3, V1 and V2, no cell added,
removed or moved, sign-off's frozen, equivalence, timing, routing, electrical,
DRC and LVS checks passing, the moved-cell copy failing ``base_layers``, and
the one edited window judged clean by the draw of seed 1.

Not run, or not judged
----------------------

- Sign-off's DRC deck runs on 66 of the die's 330 windows; the others are not
  judged, but for the dry run's edited window, which a second draw judged.
- A clean-clone ``make signoff`` of commit 7a42567 (given later by run
  signoff-11, of commit b82736a).
- The dry run uses no spare flop, so the rules for a flop's clock, chain,
  scan enable and reset were not tried on a layout.
