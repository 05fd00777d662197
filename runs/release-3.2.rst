release-3.2: sign-off of release 3.2 on its working build
=========================================================

Release 3.2 was signed off on the build of layout s32-01 (run record
s32-01), made from the working tree that became commit 6323803, with the same
content, on a new machine with an empty build folder. Both runs used 8
threads.

First tries
-----------

Two tries were stopped and are not counted:

- s32-01-signoff-t1: the build folder held no SRAM timing views yet
  (``make sram-views``, which ``make signoff`` makes first), so every timing
  group failed to run:

  .. code-block:: text

     ERROR slack        0 of 1 items passed, 16 s
             error run: corner SS: there is no file build/views/fakeram_256x64.lib

- s32-01-signoff-t2: the bench plusargs listed the six new tests as runs of
  their own, 18 in all, and the design check refused them:

  .. code-block:: text

     FAIL  design       13 of 14 items passed, 175 s
             fail bench/runs: 18 runs (at most 12)

  The bench already has 12 runs, so the six tests moved to
  ``make fix-before-after`` (run record s32-01) and the plusargs went back to
  the twelve. Every other check that finished in that try passed.

The record run
--------------

``signoff run signoff/mysore_vlpi_fix.toml -j 8 --record`` (run
s32-01-signoff) took about 47 minutes, beside a clean-clone ``make ci`` for
its first 15:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 120 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mysore_vlpi_fix: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (signoff-10)
     - Release 3.2
   * - setup, SS, func / shift
     - +58.9 / +424.1 ps
     - +26.8 / +503.5 ps
   * - hold, FF / SS / TT
     - +9.3 / +27.8 / +17.2 ps
     - +9.4 / +30.7 / +18.6 ps
   * - power at the workload, TT
     - 41.12 mW
     - 41.85 mW
   * - IR drop, VDD / VSS
     - 1.11% / 1.02%
     - 1.04% (7.25 mV at ``clkbuf_leaf_13_clk``, 19.44, 66.69) / 1.19%
       (8.36 mV at ``hold10383``, 106.245, 138.24)
   * - cells, synthesized / placed
     - 56,949 / 66,306
     - 58,359 / 67,153
   * - wire length
     - 559,166 um
     - 608,340 um
   * - coverage, lines / branches
     - 98.6 / 97.9%
     - 99.0 / 98.3%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - DRC
     - 0 in 66 of 330 windows
     - 0 in 66 of 330 windows (72,537 markers in the stock rules)
   * - bench figures
     - hit latency 5, resident 1.0, bank 0.5, recount 1.0
     - the same, the resident figure and the hit latency now with clears

Release 3.2's worst setup end at SS is the east input ``rd_virq_ready`` into
``u_out.virq_buffered[3]``, and its worst hold end at FF the scan input of
``u_axi.slot_strb[3][24]``.

The five surviving mutants are those of earlier releases (verification
notes, section Checks seen to fail): the doorbell check hold, the vPE
fill lane and the inverted clock of slot 3's summary gate over all modules,
and the page slot victim and the ring write crossing in control. None lies in
the patched logic. The summary clock mutant now also reaches the page lookup,
which the verification notes answer.

The release run
---------------

On the same build, with the record written,
``signoff run signoff/mysore_vlpi_fix.toml -j 8 --release --out
build/signoff/release-3.2`` ran every check again with the release bars in
about 40 minutes (run release-3.2):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  faults       11 of 11 items passed, 95 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mysore_vlpi_fix: 31 passed; not applicable: frozen, antenna, levels

Not run
-------

A clean-clone ``make signoff`` of the seven releases, which would show
release 3.2's SIGNOFF PASS within that command, was not run here: it takes
about four hours. Run signoff-11 (commit b82736a) ran it later, with SIGNOFF
PASS for release 3.2 and every figure above unchanged. Release 3.2's own checks ran one by one on the same build and all
passed (run record s32-01).
