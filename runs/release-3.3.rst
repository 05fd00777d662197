release-3.3: sign-off of release 3.3 on its working build
=========================================================

Release 3.3 was signed off on the build of layout s33-01 (run record
s33-01), made from the working tree that became commit 252b391, with the same
RTL, constraints and settings. All runs used 8 threads.

First try
---------

``signoff run signoff/mysore_vlpi_clear.toml -j 8`` without ``--record``
(run s33-01-signoff-t1, 40 minutes) passed every check but the record, which
had no row yet. It is not counted, but its mutant check found a weak test:

.. code-block:: text

   note: survivor 26 (all): .../clear/rtl/pend_cache.sv:339: bit 0 of 'queue_op[k]' inverted in 'queue_op[k].word == push_op.word', in the logic of u_pend.push_same_word
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mysore_vlpi_clear (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The mutant merges a clear into a queued clear of the neighbouring word. The
``resident`` run's pending-word stream used one word per vPE, so it only
slowed the stream, and no run fails on a rate. The run now also sends clears
to two neighbouring words of each vPE and compares memory (verification
notes, section Release 3.3), which fails on the mutant in both simulators.

The record run
--------------

``signoff run signoff/mysore_vlpi_clear.toml -j 8 --record`` (run
s33-01-signoff) took 38 minutes on the same layout with the new testbench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2150 s
   PASS  faults       11 of 11 items passed, 126 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mysore_vlpi_clear: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (s32-01-signoff)
     - Release 3.3
   * - setup, SS, func / shift
     - +26.8 / +503.5 ps
     - +40.4 / +537.9 ps
   * - hold, FF / SS / TT
     - +9.4 / +30.7 / +18.6 ps
     - +8.3 / +28.0 / +14.5 ps
   * - power at the workload, TT
     - 41.85 mW
     - 42.32 mW
   * - IR drop, VDD / VSS
     - 1.04% (7.25 mV) / 1.19% (8.36 mV)
     - 1.16% (8.12 mV) / 1.29% (9.00 mV)
   * - cells, synthesized / placed
     - 58,359 / 67,153
     - 60,689 / 69,918
   * - wire length
     - 608,340 um
     - 607,377 um
   * - coverage, lines / branches
     - 99.0 / 98.3%
     - 98.9 / 98.2%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - DRC
     - 0 in 66 of 330 windows
     - 0 in 66 of 330 windows
   * - bench figures
     - hit latency 5, resident 1.0, bank 0.5, recount 1.0
     - the same, the resident figure now with clears to pending words

Release 3.3's worst setup end at SS is the west input ``its_evt_data[17]``
into ``u_ingress.entry_blocked[0]``, and its worst hold end at FF the input
``axi_rdata[65]`` into ``u_axi.beat_data[0][65]``. The five surviving
mutants are those of release 3.2.

The release run
---------------

On the same build, with the record written,
``signoff run signoff/mysore_vlpi_clear.toml -j 8 --release --out
build/signoff/release-3.3`` ran every check again with the release bars in
38 minutes (run release-3.3):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2184 s
   PASS  faults       11 of 11 items passed, 100 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mysore_vlpi_clear: 31 passed; not applicable: frozen, antenna, levels

Not run
-------

A clean-clone ``make signoff`` of the eight releases, which would show
release 3.3's SIGNOFF PASS within that command, was not run: it takes over
four hours. Release 3.3's own checks ran one by one on the same build and all
passed (run record s33-01). Run signoff-12 (commit 7e32d4e) later ran a plain
``make signoff`` of all nine releases on a clean clone, with
SIGNOFF PASS for release 3.3 and its record check matching every recorded
figure.
