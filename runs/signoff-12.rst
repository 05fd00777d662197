signoff-12: make signoff of the nine releases on a clean clone
==============================================================

Commit 7e32d4e was cloned into an empty folder, with an empty build folder and
an empty HOME, and a plain ``make signoff``, with no arguments, ran alone on
the machine (15 cores, 8 threads a sign-off of releases 1.0 to 1.2 and 6 a
sign-off of releases 2.0 to 3.4). It named itself signoff-7e32d4e in the IR
maps of releases 3.0 to 3.4 and took 244 minutes.

It wrote the patched copies once, built all nine releases with their hand-off
views (releases 2.0 and 3.0 to 3.4 from synthesis beside releases 1.0 to
1.2), and ran the whole sign-off and the project's own checks of each,
the tests before and after of releases 3.2 to 3.4 and release 3.1's dry run
of a metal-only change among them. Without ``--record``, sign-off compared
every figure with ``runs/signoff.csv`` in its record check.

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mysore_vlpi_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF OPEN mysore_vlpi_vt (not signed off): 31 passed; open: goals; not applicable: antenna, levels
   SIGNOFF PASS mysore_vlpi_1g: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mysore_vlpi_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mysore_vlpi_spare: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mysore_vlpi_fix: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mysore_vlpi_clear: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mysore_vlpi_banks: 31 passed; not applicable: frozen, antenna, levels
   142 passed, 0 failed

Release 1.2 stays open on its leakage goal alone, as recorded (1.539 mW at TT
against 0.792 mW). The 142 steps are the builds, hand-offs, sign-offs and own
checks: 8 for release 1.0, 7 for 1.1, 8 for 1.2, 13 for 2.0, 15 for 3.0, 25
for 3.1 with the dry run's four, and 22 each for 3.2, 3.3 and 3.4.

What it showed
--------------

- The record check passed in all nine sign-offs, 24 items each: no figure
  missing from ``runs/signoff.csv``, none recorded and not measured, and each
  of the 22 figures equal to the recorded one. Release 3.4's are those of run
  s34-01-signoff (setup +40.9 ps, hold +9.1 ps, 44.34 mW, 70,394 cells
  synthesized, 747,036 um of wire) and release 3.3's those of run
  s33-01-signoff (+40.4 ps, +8.3 ps, 42.32 mW).
- The IR maps of releases 3.0 to 3.4 read drops of 8.68 / 9.87 mV,
  7.75 / 7.15 mV, 7.25 / 8.36 mV, 8.12 / 9.00 mV and 8.10 / 6.72 mV on
  VDD / VSS, the figures of their recorded runs. The committed maps keep
  those runs' titles.
- Release 3.4's own checks passed: floorplan, spares (57 groups, farthest
  logic cell 15.6 um), targets, scan flush, four-state reset, hit latency,
  the tests before and after, throughput, clock gating, bump sources, drop at
  each site, SRAM margin, IR map and views. In its tests before and after
  the two listed misses failed as that check requires: resident clears to
  random words of one bank at 0.559 a cycle and non-resident events over two
  banks at 0.964, against one a cycle.
- Release 3.3's own checks passed with the same list.
- Release 3.1's dry run gave SIGNOFF PARTIAL for the checks it runs, as
  designed (13 passed; the moved-cell run 1 passed), and its windows check
  passed.

After the run
-------------

In commit 7e32d4e the default run name was a default of ``RUN_NAME`` itself,
so it also reached the IR map targets of releases 3.0 to 3.4, which are run
by hand after a sign-off and are meant to stop without ``RUN_NAME``. Commit
483ddcb keeps the default to ``make signoff`` alone and adds
``make check-signoff-name`` to the landing checks. ``make signoff`` passes
the same name to its script as before (``RUN_NAME=signoff-`` and the
commit's short hash), and no step of the run reads anything else that
changed, but the whole command was not run again on that commit.
