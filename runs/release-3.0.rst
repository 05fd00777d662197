release-3.0: signoff-09 and the release run on a clean clone
=============================================================

Release 3.0 was made on one clean clone of commit 92a9c6c with an empty
build folder and an empty HOME.

``make signoff RUN_NAME=signoff-09 SIGNOFF_ARGS=--record`` (run signoff-09)
wrote the patched copies once, built releases 2.0 and 3.0 from synthesis to
the merged GDS beside releases 1.0 to 1.2, made the hand-off views of all
five, and ran the whole sign-off and the own checks of each, at most two
sign-off runs at a time, in 96 minutes on 15 cores (sign-off with 6 threads
for releases 2.0 and 3.0 and 8 for the others).

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN mysore_vlpi_vt (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SIGNOFF PASS mysore_vlpi_1g: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_compact: 30 passed; not applicable: frozen, antenna, levels, record
   PASS 3.0-build
   PASS 3.0-handoff
   PASS 3.0-signoff
   PASS 3.0-compact-check-floorplan
   PASS 3.0-compact-check-floorplan-cases
   PASS 3.0-compact-check-floorplan-routed
   PASS 3.0-compact-check-targets
   PASS 3.0-compact-scan-flush
   PASS 3.0-compact-four-state
   PASS 3.0-compact-hit-latency
   PASS 3.0-compact-clock-gating
   PASS 3.0-compact-site-drop
   PASS 3.0-compact-sram-margin
   PASS 3.0-compact-ir-map
   50 passed, 0 failed

The 35 lines of releases 1.0 to 2.0 and the step that writes the copies are
among the 50, and all passed. Release 1.2 stays open on its leakage goal
alone, as in runs signoff-07 and signoff-08.

Release 3.0's sign-off faults, each planted by sign-off in a copy of the
build:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 164 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The first try of this run (signoff-09-t1, commit 18cbf6e) stopped after a
minute: the chains of releases 2.0 and 3.0 started together, both wrote the
release 1.1 copy, and the second write found its patches applied already.

.. code-block:: text

   File to patch:
   Skip this patch? [y]
   3 out of 3 hunks ignored
   make[1]: *** [flow/eco.mk:24: build/eco/sources] Error 1

``scripts/signoff.sh`` now writes the three copies once before the chains
start (commit 92a9c6c), as the landing checks do.

The release run
---------------

On the same clone and build, with the record of run signoff-09,
``signoff run signoff/mysore_vlpi_compact.toml -j 8 --release --out
build/signoff/release-3.0`` ran every check of release 3.0 again with the
release bars in 32 minutes (run release-3.0). Its report marks the run as a
release, with no check left out, and its record check compared the 24 figures
with the rows that run signoff-09 wrote, which were then committed unchanged:

.. code-block:: text

   PASS  lock (3 of 3), rebuilt (7 of 7), placement, size, structure, grid,
         design (14 of 14), crossings, equiv, lvs, coverage, macros (15 of 15),
         parasitics, electrical (13 of 13), slack (42 of 42), corners (11 of
         11), rtl, bench (16 of 16), power, routing, ir, gatesim (24 of 24),
         drc, exceptions, clocks (16 of 16), constrained (19 of 19), sdc (23 of
         23), mutants, goals (5 of 5), faults (8 of 8), record (24 of 24)
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS mysore_vlpi_compact: 31 passed; not applicable: frozen, antenna, levels

Figures of release 3.0
----------------------

From run signoff-09's report unless the row names an own check of the same
run, against release 2.0's in run signoff-08.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0 (signoff-08)
     - Release 3.0 (signoff-09)
   * - die area
     - 31,000 um2 (release 3.0)
     - 36,103 um2
     - 30,994 um2
   * - setup at SS, func / shift
     - 0 or better
     - +48.3 / +496.9 ps
     - +42.9 / +466.1 ps
   * - setup at TT / FF, func
     - 0 or better
     - +117.7 / +148.0 ps
     - +118.2 / +151.6 ps
   * - hold at FF / SS / TT (both modes alike)
     - 0 or better
     - +7.0 / +16.9 / +14.8 ps
     - +9.2 / +32.4 / +17.6 ps
   * - power in the workload window at TT
     - none
     - 40.98 mW: SRAMs 26.74, clock 6.33, internal 9.03, switching 5.44,
       leakage 1.51
     - 41.11 mW: SRAMs 26.73, clock 6.60, internal 9.28, switching 5.31,
       leakage 1.51
   * - static drop VDD / VSS
     - 2.4%
     - 0.79% / 0.82%
     - 1.24% (8.68 mV) / 1.41% (9.87 mV)
   * - drop at each site on the placed grid, worst VDD / VSS (flow, default
       activity, ``make compact-site-drop``)
     - compared
     - 1.35% / 1.14%
     - 1.66% / 1.54%
   * - SLVT share, insertion at SS, port registers from the mean at SS / FF,
       clock slew at the worst corner (``make compact-check-targets``)
     - 28%, 300 ps, 50 ps, 60 ps
     - 4.3%; 273.8 ps; 11.7 / 8.4 ps; 48.9 ps
     - 3.8% of 64,846; 269.4 ps; 13.3 / 9.2 ps; 47.3 ps
   * - SRAM margin on the pending read-modify-write
       (``make compact-sram-margin``)
     - a report
     - -33.4 ps
     - +4.6 ps
   * - record flops behind a gate (``make compact-clock-gating``)
     - all 18
     - 18
     - 18
   * - hit latency, bench / under doorbell checks
       (``make compact-hit-latency``)
     - 7
     - 5 / 6
     - 5 / 6
   * - scan flush (``make compact-scan-flush``)
     - every chain
     - 8 of 8 chains
     - 8 of 8 chains, 0 mismatches
   * - coverage, lines / branches
     - 90%
     - 98.6% / 97.9%
     - 98.6% / 97.9%
   * - mutants, all / control
     - 85% / 70%
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20 (90% / 90%)
   * - synthesized cells, placed and routed instances
     - 96,000
     - 56,949; 64,989
     - 56,949; 64,846
   * - wire length
     - none
     - 547,825 um
     - 556,119 um
   * - DRC violations
     - 0
     - 0 (77 of 384 windows)
     - 0 (66 of 330 windows; 72,076 markers in 14 rules that stock blocks
       break, not judged)

The IR map (``doc/ir_map.png``) was drawn by ``make compact-ir-map`` from this
run's sign-off folder, and its title names run signoff-09.

Rebuilt files
-------------

The abstract and the six timing models of release 3.0 that this build wrote
equal the committed ones in ``views/release-3.0/``, which the working build
of layout c3-02 wrote (sign-off's rebuilt check, 7 of 7). The routed DEFs and
netlists of releases 1.0 to 2.0 equal those of run signoff-08 byte for byte,
and release 3.0's equal those of the c3-02 working build. The figures that
sign-off wrote into ``runs/signoff.csv`` for releases 1.0 to 2.0 equal those
recorded before, digit for digit. The checksums of this run's routed files:

.. code-block:: text

   aa7ce0543767adab1b316451787feedb24d5715ac0dcd15d7dfffc17c26274f6  build/flow/route/mysore_vlpi.def
   65f58e538b9b52c85e551ae79285d3e63736bf409d85ff0261bba45f78c2a1eb  build/eco/route/mysore_vlpi.def
   5609aeeabd76661b215a1dd7cecf79158fec6e85b7ce250a6a375c3c0379073c  build/vt/route/mysore_vlpi.def
   d13e821de0215d2de6261f498471d5379954bd23541712742c0440cb21fd64e8  build/1g/flow/route/mysore_vlpi.def
   b6d16ec8318c8c6fa998d164dc724891a2a4fd245365ac59c29d93aa00a0716e  build/compact/flow/route/mysore_vlpi.def
   ac8b6764b94c9da347cad8f0bacc90e045e3c9584c080783a80ede34a14b0dd0  build/flow/route/mysore_vlpi.v
   dad947672df98cf502204646056af4ce8d10b89240ab736a05f7f99e327c302d  build/eco/route/mysore_vlpi.v
   a47536e34f0880c3e74dd5fbd0184d335d0ef52c607f83b700b7ad0be88ecf5d  build/vt/route/mysore_vlpi.v
   99e46d184c4d8f384ba89f8a0b5171b211bce9e9dcc844095cdb6eabe4829724  build/1g/flow/route/mysore_vlpi.v
   0b32c5d73f671f956ab831e03cdcad98bd6737090e4cade7aa8dd02c96679ac7  build/compact/flow/route/mysore_vlpi.v

Not run, or not judged
----------------------

- Sign-off's DRC deck runs on 66 of the die's 330 windows of 10 um, its
  sample for a die of this size; the other windows are not judged.
- The clock targets' bad case (``make compact-check-targets-cases``) came
  after commit 92a9c6c, so run signoff-09 did not run it. It ran on this build
  afterwards, from commit 61310b0, and failed all three limits as it must:
  insertion 320.0 ps, port register offset 55.0 ps and clock slew 65.0 ps,
  each FAIL.
- Release 3.0 has no leakage check by class, as release 2.0 has; sign-off's
  leakage figure is 1.51 mW at TT.
- The monitor's feed from a bump outside the block belongs to the top, and no
  check here can show it.
