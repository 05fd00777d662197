s31-dry-run: a metal-only change on a scratch copy of release 3.1
==================================================================

The dry run puts the inverter pair of one spare group into one existing net,
in metal and vias alone, on a scratch copy of the routed release 3.1 (layout
s31-02, built again at commit 0dacca2 on a new machine, with the same flow
figures). Nothing of it is released.
It follows the method of the design specification, section Release 3.1, and
of review case S3, and is the start of the next metal-only change
(``make spare-dry-run``, ``flow/spare_dry_run.mk``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it decided
   * - s31-dry-run
     - 1c8f465
     - the change routed in metal and vias alone, every cell in its place;
       its frozen, equivalence, timing, routing, electrical and deck checks
       pass; a moved cell fails ``base_layers``; the one edited DRC window
       was judged clean by the draw of seed 1

The stage
---------

Make runs five sessions and a splice, in ``build/spare/dry_run``, in about a
minute on 4 threads:

1. The choice: on the routed DEF with extracted wires, a plain signal net
   between logic cells, one driver, no scan or clock pin, every pin within
   12 um of a group's inverter pair, with at least 200 ps of setup at SS and
   50 ps of hold at FF through its driver. Of 28,059 nets in reach, the first
   by distance is ``_043915_`` (driver ``_086378_/Y``, one load), 0.432 um from
   group s08_0's inverters at (162.000, 11.340) and (162.162, 11.340).
2. The scratch session, opened from the routed DEF (not the database): every
   other net with wiring in the region of the edit (156.784 to 172.285 um by
   6.070 to 16.880 um) is made special, its wires and vias copied as special
   wires, 906 nets in all. The inverters' inputs are cut from the group's
   ``spare_s08_0_tie_low``, the net is split as driver, ``inv_0``, ``inv_1``,
   old load, and the four changed nets are routed alone. The router ended with
   no violation, and the session checks that each changed net's wiring stays
   inside the region.
3. ``scripts/splice_nets.py`` takes the four nets' wiring from the scratch
   DEF into a copy of the routed DEF: 2 nets replaced (``_043915_``,
   ``spare_s08_0_tie_low``), 2 added (``_043915__spare_0``,
   ``_043915__spare_1``), no new via.
4. A session reads the spliced DEF and writes the database, the DEF and the
   netlist before any extraction. The stock GDS merge then streams the GDS
   again from them.
5. The COMPONENTS section of the new DEF must equal release 3.1's, byte for
   byte. Both modes are timed at both corners on extracted wires, and the
   chosen net once more.

.. code-block:: text

   # chosen net, release 3.1 routed
   net _043915_
   group s08_0
   driver _086378_/Y
   setup_slow_ps 316.3
   hold_fast_ps 82.7
   # chosen net, dry run
   setup_slow_ps 298.2
   hold_fast_ps 90.1

Flow timing of the whole block, release 3.1 against the dry run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (s31-02)
     - Dry run
   * - func: setup SS / FF, hold SS / FF
     - +61.4 / +155.2 / +28.4 / +9.6 ps
     - +61.4 / +155.2 / +28.4 / +9.6 ps
   * - shift: setup SS / FF, hold SS / FF
     - +412.6 / +697.7 / +28.4 / +9.6 ps
     - +412.6 / +697.7 / +28.4 / +9.6 ps
   * - cells, cell area, utilization
     - 66,306, 10,164.5 um2, 68.4%
     - 66,306, 10,164.5 um2, 68.4%
   * - path through the chosen driver, setup SS / hold FF
     - +316.3 / +82.7 ps
     - +298.2 / +90.1 ps

The pair costs the net 18.1 ps of setup and gives it 7.4 ps of hold.

Sign-off of the dry run
-----------------------

``signoff/mysore_vlpi_spare_dry_run.toml`` includes the compact limits and
release 3.1's power sources. Its ``[frozen]`` table holds the dry run against
release 3.1's routed DEF and keeps ``base_layers``, ``pins``, ``outline`` and
the layers V3 to M9. Two inverters in series change no function, so the
equivalence check compares the layout with release 3.1's own synthesized
netlist. ``make spare-dry-run-signoff`` ran
``--only frozen,equiv,timing,routing,electrical,drc,lvs -j 4`` in 33 minutes:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        42 of 42 items passed, 621 s
   PASS  corners      11 of 11 items passed, 622 s
   PASS  routing      6 of 6 items passed, 1402 s
   PASS  exceptions   3 of 3 items passed, 1448 s
   PASS  constrained  19 of 19 items passed, 1449 s
   PASS  clocks       16 of 16 items passed, 1449 s
   PASS  sdc          23 of 23 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1964 s
   figures: wire_length_um=5.5917e+05 period_ns=1 setup_slack_ns=0.058924 hold_slack_ns=0.009259 ...
   SIGNOFF PARTIAL mysore_vlpi_spare_dry_run (not signed off): 13 passed; not run: ...

PARTIAL is the verdict of any ``--only`` run. Sign-off's figures equal those
of release 3.1's working-build sign-off (s31-02-signoff: +58.9 ps setup at
SS, +9.3 ps hold at FF).

Frozen figures, from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 4
   * - ``base_layers``, ``pins``, ``outline``
     - 0 changes each
   * - layers V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes each

The changed shapes, from ``make spare-dry-run-windows``: 143 (71 new, 72
gone) on four nets, on M1, M2, M3, V1 and V2 only.

**Moved cell.** ``make spare-dry-run-moved-cell`` moves the first fill cell
of the dry run's DEF two sites east and runs the frozen check on that copy.
It failed as it must:

.. code-block:: text

   FAIL  frozen       14 of 15 items passed, 166 s
           fail base_layers: 2 changes: FILLER_0_1014 (DECAPx10_ASAP7_75t_L gone from 55.836 2.16 R0), FILLER_0_1014 (DECAPx10_ASAP7_75t_L new at 55.944 2.16 R0)

DRC windows
-----------

Sign-off's DRC judges 66 of the die's 330 windows (22 x 15, each 9.735 x
9.648 um). All changed shapes lie in one window, column 16, row 1 (155.756
to 165.490 um by 9.648 to 19.296 um). The dry run's sign-off draw left it
out, so the window listing failed:

.. code-block:: text

   16,1    155.756   9.648 165.490  19.296     143     4  not judged
   edit_windows: 1 of 1 edited windows were judged clean by none of these runs

A second draw, ``signoff run ... --only drc --seed 1`` (14 minutes on 5
threads, beside other runs), judged it with no marker of a judged rule:

.. code-block:: text

   build/signoff/spare_dry_run: 66 windows judged
   build/signoff/spare_dry_run_seed1: 66 windows judged
   16,1    155.756   9.648 165.490  19.296     143     4  build/signoff/spare_dry_run_seed1 (clean, 805 stock markers)

The 805 markers in that window belong to the 15 rules that stock blocks break
too, which the deck lists and does not judge. ``DRY_SEEDS`` is now 1 by
default, so ``make spare-dry-run-windows`` runs that draw. The listing first
refuses a copy of the DEF cut before its nets end
(``the NETS section is not closed``).

A draw of seed 2 was started beside it and stopped once seed 1 was seen to
hold the window; its folder was removed, after the listing had refused it for
lack of a ``violations.txt``.

Not done: the change uses no spare flop, so the rules for a flop's clock,
chain, scan enable and reset (review case S2) were not exercised, and the
scan flush and four-state reset were not run again on it.
