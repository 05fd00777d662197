release-2.0: signoff-08 and the release run on a clean clone, 1g-05
====================================================================

Release 2.0 was made on one clean clone of commit 7e6974c with an empty
build folder and an empty HOME.

``make signoff`` ran with ``SIGNOFF_ARGS=--record`` (run signoff-08). It
built release 2.0 from synthesis to the merged GDS beside releases 1.0 to 1.2
(release 1.0 from synthesis, the release 1.1 ECO on its routed database and
the release 1.2 swap on that), the hand-off views of all four, and then ran
the whole sign-off and the own checks of each, at most two sign-off runs at
a time, in 117 minutes on 15 cores (sign-off with 6 threads for release 2.0 and 8
for the others).

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN mysore_vlpi_vt (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   SIGNOFF PASS mysore_vlpi_1g: 30 passed; not applicable: frozen, antenna, levels, record
   PASS 2.0-build
   PASS 2.0-handoff
   PASS 2.0-signoff
   PASS 2.0-1g-check-floorplan
   PASS 2.0-1g-check-floorplan-routed
   PASS 2.0-1g-check-targets
   PASS 2.0-1g-scan-flush
   PASS 2.0-1g-four-state
   PASS 2.0-1g-hit-latency
   PASS 2.0-1g-clock-gating
   PASS 2.0-1g-ir-map
   PASS 2.0-1g-leakage
   35 passed, 0 failed

The 23 lines of releases 1.0 to 1.2 (builds, hand-offs, sign-offs and own
checks) are among the 35, and all passed.
Release 1.2 stays open on its leakage goal alone, as in run signoff-07:

.. code-block:: text

   OPEN  goals        13 of 14 items passed
           fail leakage_power_mw: 1.539 (at most 0.7923) [open: ...]

Release 2.0's sign-off, from its report (``build/signoff/mysore_vlpi_1g``):

.. code-block:: text

   PASS  lock (3 of 3), rebuilt (7 of 7), placement, size, structure, grid,
         design (14 of 14), equiv, crossings, lvs, electrical (13 of 13),
         parasitics, corners (11 of 11), slack (42 of 42), rtl, bench (16 of
         16), routing, coverage, power, exceptions, constrained (19 of 19),
         clocks (16 of 16), sdc (23 of 23), macros (15 of 15), gatesim (24 of
         24), ir, drc, mutants, goals (5 of 5), faults (6 of 6)
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mysore_vlpi_1g: 30 passed; not applicable: frozen, antenna, levels, record

   PASS  faults       6 of 6 items passed
           g1_record_on_free_clock : the command exited with 2 and printed 'GATING FAIL (u_mbist.record_*)'
           g1_slvt_heavy : the command exited with 2 and printed 'TARGETS FAIL (slvt_share'
           g1_turned_macro : the command exited with 2 and printed 'is S, not R0 (N) or MY (FN)'
           g1_chain_cut : the command exited with 2 and printed 'scan_chains: chain 4: 0 scan paths leave net'
           g1_abstract_missing_pin : the command exited with 2 and printed 'MISS LEF: no pin rd_db_valid'
           g1_dropped_reset : the command exited with 2 and printed 'UNKNOWN rd_db_valid'

Run signoff-08 wrote release 2.0's 22 figures into ``runs/signoff.csv`` of
the clone, and the rows of releases 1.0 to 1.2 came out unchanged. On the same
clone and build, with that record, ``signoff run
signoff/mysore_vlpi_1g.toml -j 6 --release --out build/signoff/release_1g``
ran every check of release 2.0 again with the release bars in 42 minutes
(run release-2.0), beside release 1.1's and 1.2's sign-off. Its report marks
the run as a release, with no check left out; the record was then committed
unchanged:

.. code-block:: text

   PASS  lock (3 of 3), rebuilt (7 of 7), placement, size, structure, design
         (14 of 14), grid, lvs, equiv, crossings, electrical (13 of 13),
         parasitics, slack (42 of 42), corners (11 of 11), coverage, power,
         rtl, macros, exceptions, constrained (19 of 19), clocks (16 of 16),
         sdc (23 of 23), ir, bench (16 of 16), routing, gatesim (24 of 24),
         drc, mutants, goals (5 of 5), faults (6 of 6), record (24 of 24)
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS mysore_vlpi_1g: 31 passed; not applicable: frozen, antenna, levels

Figures of release 2.0
----------------------

From run signoff-08's report unless the row names an own check of the same
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-08
   * - setup at SS, func / shift
     - 0 or better
     - +48.3 ps (``rd_virq_ready`` to ``u_out.recount_sent``) / +496.9 ps
   * - setup at TT / FF, func
     - 0 or better
     - +117.7 / +148.0 ps
   * - hold at FF / SS / TT (both modes alike)
     - 0 or better
     - +7.0 / +16.9 / +14.8 ps
   * - output setup at SS, output hold at FF
     - 0 or better
     - +97.2 ps, +49.3 ps
   * - power in the workload window at TT
     - none
     - 40.98 mW: SRAMs 26.74, clock 6.33, internal 9.03, switching 5.44,
       leakage 1.51
   * - leakage by class, standard cells at TT / SS / FF (``make 1g-leakage``)
     - none
     - 93.9 / 671.0 / 59.0 uW (SRAMs 1,417.9 uW at every corner)
   * - static drop VDD / VSS
     - 2.4%
     - 0.79% (5.52 mV) / 0.82% (5.73 mV)
   * - SLVT share, insertion at SS, port registers from the mean at SS / FF,
       clock slew at the worst corner (``make 1g-check-targets``)
     - 28%, 300 ps, 50 ps, 60 ps
     - 4.3% of 64,989; 273.8 ps; 11.7 / 8.4 ps; 48.9 ps
   * - record flops behind a gate (``make 1g-clock-gating``)
     - all 18
     - 18
   * - hit latency, bench / under doorbell checks (``make 1g-hit-latency``)
     - 7
     - 5 / 6 (the specification's cycles 6 and 7)
   * - scan flush (``make 1g-scan-flush``)
     - every chain
     - 8 of 8 chains, 0 mismatches
   * - coverage, lines / branches
     - 90%
     - 98.6% / 97.9%
   * - mutants, all / control
     - 85% / 70%
     - 27 of 30 / 18 of 20
   * - synthesized cells, placed and routed instances
     - 96,000
     - 56,949; 64,989
   * - DRC violations
     - 0
     - 0 (83,609 markers in 16 rules that stock blocks break, not judged)

Rebuilt files
-------------

The abstract and all 24 timing models that this build wrote (six for each
release) are equal byte for byte to the committed ones in ``views/``, which
earlier builds wrote: release 1.0's in run signoff-05, release 1.1's in
signoff-06, release 1.2's in signoff-07 and release 2.0's in the working
build of layout 1g-05. The figures that sign-off wrote into
``runs/signoff.csv`` for releases 1.0 to 1.2 equal those recorded before,
digit for digit. The routed DEFs of run signoff-07 and of the 1g-05
working build are not kept, so they could not be compared file to file;
the checksums of this run's routed files are kept here for the next one:

.. code-block:: text

   aa7ce0543767adab1b316451787feedb24d5715ac0dcd15d7dfffc17c26274f6  build/flow/route/mysore_vlpi.def
   65f58e538b9b52c85e551ae79285d3e63736bf409d85ff0261bba45f78c2a1eb  build/eco/route/mysore_vlpi.def
   5609aeeabd76661b215a1dd7cecf79158fec6e85b7ce250a6a375c3c0379073c  build/vt/route/mysore_vlpi.def
   d13e821de0215d2de6261f498471d5379954bd23541712742c0440cb21fd64e8  build/1g/flow/route/mysore_vlpi.def
   ac8b6764b94c9da347cad8f0bacc90e045e3c9584c080783a80ede34a14b0dd0  build/flow/route/mysore_vlpi.v
   dad947672df98cf502204646056af4ce8d10b89240ab736a05f7f99e327c302d  build/eco/route/mysore_vlpi.v
   a47536e34f0880c3e74dd5fbd0184d335d0ef52c607f83b700b7ad0be88ecf5d  build/vt/route/mysore_vlpi.v
   99e46d184c4d8f384ba89f8a0b5171b211bce9e9dcc844095cdb6eabe4829724  build/1g/flow/route/mysore_vlpi.v

The third try of this run (below), on another clean clone, gave the same
eight files byte for byte, and the same release 2.0 SPEF; its GDS differs
only in the dates that the stream writes into each cell. The placed DEFs of
releases 1.0 and 2.0 also equal those of the landing checks, run on a third
clean clone.

Not run, or not judged
----------------------

- Sign-off's DRC deck runs on 77 of the die's 384 windows of 10 um, its
  sample for a die of this size, in the release run too (the same draw);
  the other windows are not judged there. Markers in the 16 rules that stock
  ASAP7 blocks also break are counted and not judged. Three more draws on
  the signoff-08 build, ``signoff run signoff/mysore_vlpi_1g.toml -j 4
  --only drc --seed N`` for N = 2, 3 and 4 (22 minutes each, side by side),
  passed with 0 violations each. Counted from the clipped window files by
  where their shapes lie, the four draws together cover about 150 of the 384
  windows; that count is an estimate, since the windows are not named in the
  report.
- Release 1.2 has no release run: its leakage goal is open, as recorded in
  run signoff-07.

What failed on the way
----------------------

Three tries of run signoff-08 came before this one, each on a clean clone:

- The first ran three sign-offs at once; the kernel stopped
  release 1.1's run for lack of memory. ``scripts/signoff.sh`` now runs at
  most two at a time (commit 0cc3589).
- The second (commit 0cc3589) had passed release 2.0's sign-off and own
  checks and release 1.0's when the machine it ran on was replaced, and its
  build folder was lost with it. Its IR map equals this run's byte for byte.
- The third (commit a7f5618) gave SIGNOFF PASS for releases 1.0, 1.1 and 2.0,
  and OPEN for release 1.2 as recorded, but 8 of 35 own checks failed: every
  own check of releases 1.1 and 1.2 but the IR maps and the leakage. Release
  2.0's hit latency check runs with ``GRADE=1g``, and in that make the stamp
  of the release 1.1 copy lay in the grade's folder, so make wrote the copy
  again from the grade's file list. Release 1.1's resynthesis then read
  release 2.0's RTL, and its cone script stopped:

  .. code-block:: text

     eco_cones: new register u_mbist.record_address[0]$_SDFFE_PP0P_ is clocked by _014135_, not by clk

  The copy is now made from the frozen file list with its stamps in release
  1.0's folder (commit 7e6974c). On that try's build, with the copy made
  again, the eight checks then passed, and the ECO's routed DEF came out
  equal to the one it had before. The release run of release 2.0 on that try
  had passed with 31 checks, but it is not counted, since that make signoff
  did not pass.
