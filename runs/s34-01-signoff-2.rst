s34-01-signoff-2: release 3.4 with the one-bank stream in its resident figure
=============================================================================

Release 3.4's resident figure was the lowest rate of the resident run's
streams: resident sets, clears to words without pending bits, clears to one
pending word, and clears to random words of eight lines. Resident clears to
random words of one pending bank ran only in ``make banks-before-after``,
where they miss one event a cycle (0.559), so sign-off held 1.0 against a
rate that the release misses.

Commit cd14c3a adds that stream to the ``resident`` run: 2,200 resident
clears from the run's four full-page vPEs to random words of pending bank
``seed % 4`` (bank 1), inside the random state that the eight-line stream
already saves. The figure is the lowest of all the run's streams, and the run
fails only when another stream falls below 0.9995. The goal
``bench_min_resident_events_per_cycle`` stands on the pending list with its
figure.

Runs
----

The build folder was empty, so ``make banks-gds banks-handoff`` rebuilt
layout s34-01 first, 8 threads. The six timing models came out equal to the
committed ones, and sign-off's ``rebuilt`` check passed 7 of 7.

``signoff run signoff/mysore_vlpi_banks.toml -j 8 --record`` (run
s34-01-signoff-2):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 1530 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_min_resident_events_per_cycle: 0.559 (at least 1) [open: ...]
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mysore_vlpi_banks (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

The resident run printed:

.. code-block:: text

   resident clears to random words of eight pending lines: 2200 events, accepted 1.000 and presented 1.000 per cycle
   resident clears to random words of pending bank 1: 2200 events, accepted 0.562 and presented 0.559 per cycle
   FIGURE resident_events_per_cycle 0.559
   resident streams but the one-bank stream: lowest 1.000 a cycle

The same command without ``--record``, into a folder of its own (run
s34-01-signoff-3), gave ``PASS record 24 of 24``, ``PASS faults 11 of 11``
and ``SIGNOFF OPEN mysore_vlpi_banks (not signed off): 30 passed; open:
goals``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s34-01-signoff
     - s34-01-signoff-2
   * - resident figure
     - 1.0
     - 0.559
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF OPEN on the resident goal, 29 checks
   * - coverage, lines / branches
     - 98.9 / 98.3%
     - 98.9 / 98.3%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - the same, survivors 8, 18 and 97
   * - every other recorded figure
     - as recorded
     - unchanged

Own checks
----------

``make banks-before-after`` and ``make banks-throughput`` ran on the same
build (run s34-01-checks-2). On release 3.3's RTL the resident run reads
0.833 without the one-bank stream and 0.521 with it. On release 3.4's it
passes, at 1.000 without that stream and 0.554 with it; its simulator gives
0.554 where sign-off's gives 0.559 for the same seed. The throughput check
now prints the resident figure as a listed miss (0.554 at 16 entries and
0.564 at 32 and 48) and still requires the bank figure of 0.500, which its
bad case misses at 0.429.

Not run
-------

No layout ran: the RTL is unchanged. The release run (``--release``) was not
run, since nothing may be open there. The whole ``make signoff`` of the nine
releases was not run again.
