signoff-11: make signoff of the seven releases on a clean clone
===============================================================

Commit b82736a was cloned into an empty folder, with an empty build folder and
an empty HOME, and ``make signoff RUN_NAME=signoff-11 SIGNOFF_ARGS=--record``
ran alone on the machine (15 cores, 8 threads a sign-off of releases 1.0 to
1.2 and 6 a sign-off of releases 2.0 to 3.2). It took 239 minutes.

It wrote the patched copies once, built all seven releases with their hand-off
views (releases 2.0, 3.0, 3.1 and 3.2 from synthesis beside releases 1.0 to
1.2), and ran the whole sign-off and the project's own checks of each,
release 3.2's tests of the mended faults before and after and release 3.1's
dry run of a metal-only change among them.

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN mysore_vlpi_vt (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SIGNOFF PASS mysore_vlpi_1g: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_spare: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_fix: 30 passed; not applicable: frozen, antenna, levels, record
   98 passed, 0 failed

Release 1.2 stays open on its leakage goal alone, as recorded (1.539 mW at TT
against 0.792 mW). The 98 steps are the builds, hand-offs, sign-offs and own
checks: 8 for release 1.0, 7 for 1.1, 8 for 1.2, 13 for 2.0, 15 for 3.0, 25
for 3.1 with the dry run's four, and 22 for 3.2.

What it showed
--------------

- Sign-off wrote every figure of the seven configurations into
  ``runs/signoff.csv`` with ``--record``, and the file came out unchanged:
  each figure equals the recorded one, release 3.2's those of run
  s32-01-signoff (setup +26.8 ps, hold +9.4 ps, 41.85 mW, 58,359 cells
  synthesized, 608,340 um of wire).
- Release 3.2's and release 3.1's netlists, routed DEFs, parasitics and
  timing models equal those of their working builds (runs s32-01 and the
  rebuild of release 3.1 beside it) byte for byte. Their GDS files differ
  only in the dates of the library and structure headers.
- The IR maps of releases 3.0 to 3.2 read the drops of runs signoff-09,
  signoff-10 and s32-01-signoff: 8.68 / 9.87 mV, 7.75 / 7.15 mV and
  7.25 / 8.36 mV on VDD / VSS. The committed maps keep those runs' titles.
- Release 3.2's own checks passed: floorplan, spares (57 groups, farthest
  logic cell 15.6 um), targets (clock slew 47.1 ps, port offset 19.2 ps),
  scan flush, four-state reset, hit latency, the tests of the mended faults
  (on release 3.1's RTL the resident rate read 0.565 and the hit latency 45,
  on release 3.2's 1.000 and 5), throughput 1.0 and 0.5 at 16, 32 and 48
  entries, clock gating, bump sources, drop at each site, SRAM margin, IR map
  and views.
- Release 3.1's dry run gave SIGNOFF PARTIAL for the checks it runs, as
  designed (13 passed; the moved-cell run 1 passed), and its windows check
  passed.
