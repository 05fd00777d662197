Using the repository
====================

Mysore-VLPI is built, checked and signed off with make from its own checkout.
Release 1.0 is built from the RTL in ``rtl/``. Release 1.1 is an ECO on
release 1.0's routed database and release 1.2 a swap on release 1.1's, while
releases 2.0 to 3.4 are built from synthesis on a patched copy of the RTL,
release 3.0 in an outline of its own, release 3.1 in release 3.0's with spare
cells, release 3.2 as a new run of release 3.1's with the function mended,
release 3.3 as another with resident clears merged in the pending queue, and
release 3.4 as another with the pending banks served apart. The test command is ``make ci``.

Building
--------

The flow needs the installed tools described in
`Tools <../tools/README.rst>`_, OpenROAD-flow-scripts with its ASAP7
platform (``FLOW_HOME``), OpenROAD, ImageMagick for the picture, Verilator,
Python 3 with NumPy and KLayout, and the ``signoff`` command, which is the
project's sign-off. ``build/`` may be a link to a folder outside the checkout.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - the landing checks: the run name of ``make signoff``, bench, coverage
       and mutants through sign-off, the
       bench of the release 1.1, 3.2, 3.3 and 3.4 copies, the locked files of
       the release 1.2 and 2.0 configurations, the lock checks of releases 3.0
       to 3.4, throughput at three queue depths, the hit latency test, for
       releases 3.2 to 3.4 the tests of the mended faults before and after,
       their throughput and their hit latency tests, and for
       releases 1.0, 2.0 and 3.0 to 3.4 side by side the flow to
       global placement, equivalence, early sign-off and the floorplan check
       (with the bad cases of releases 3.0 to 3.4), for release 3.1 the
       netlist held to release 3.0's, and for releases 3.1 to 3.4 the spare
       check with its bad copies; ends with a tally
   * - ``make check-signoff-name``
     - from the commands that make prints without running them: that
       ``make signoff`` runs as ``signoff-`` and the commit's short hash
       without ``RUN_NAME``, under the name given with it and not at all
       with it empty, and that the IR map targets of releases 3.0 to 3.4
       stop without ``RUN_NAME``; then the same check on two bad copies of
       the makefile, which must fail
   * - ``make place``
     - synthesis, floorplan, grid, scan and global placement into
       ``build/flow/``
   * - ``make route``, ``make gds``
     - clock tree, routing and the merged GDS; routing ends with the worst
       paths of each mode and of the known risks in
       ``build/flow/route/worst_paths.txt``
   * - ``make worst-paths``, ``make hold-classes``
     - the worst-path report again, and hold-critical ends and hold cells by
       class at each stage
   * - ``make signoff``
     - release 1.0's layout to GDS, the release 1.1 ECO on it and the
       release 1.2 swap on that, and beside them releases 2.0 to 3.4 from
       synthesis to GDS; the hand-off views of all nine, then the whole
       sign-off and the own checks of each, with a tally. ``RUN_NAME`` names
       the run in the IR maps of releases 3.0 to 3.4 (by default
       ``signoff-`` and the commit's short hash),
       ``SIGNOFF_ARGS=--record`` renews
       ``runs/signoff.csv``, and a release run is
       ``signoff run CONFIG --release`` on that build
   * - ``make handoff``
     - GDS, LEF, netlists, SPEF for each corner, SDC and Liberty for each mode
       and corner, and the scan chains into ``build/handoff/``, then the view
       check
   * - ``make release-views``
     - copies the checked LEF and Liberty into ``views/``
   * - ``make throughput``
     - the bank and resident runs at 16, 32 and 48 queue entries with the
       simulator
   * - ``make scan-flush``, ``make four-state``, ``make check-targets``
     - the own checks, one at a time
   * - ``make BUILT_ONLY=1 scan-flush`` (and the other own checks)
     - the check again on the files already built, remaking no stage before
       it
   * - ``make ir-map``, ``make picture``
     - release 1.0's IR map and layout picture, written over the newest
       release's in ``doc/``
   * - ``make bench``
     - the testbench runs, coverage and mutants through sign-off
   * - ``make eco``
     - the patched copy in ``build/eco/``, its synthesis, the ECO stage on
       release 1.0's routed database and the GDS
   * - ``make eco-bench``
     - the patched copy's bench, coverage and mutants through sign-off, after
       the bench fails on a bad copy
   * - ``make eco-handoff``, ``make eco-views``
     - release 1.1's hand-off views into ``build/eco/handoff/``, and its
       timing models into ``views/release-1.1/``
   * - ``make eco-frozen``
     - the frozen-layout exceptions of the ECO configuration, from the ECO's
       own report
   * - ``make eco-scan-flush``, ``make eco-four-state``,
       ``make eco-check-targets``, ``make eco-check-floorplan``,
       ``make eco-ir-map``, ``make eco-picture``
     - the own checks, the IR map and the layout picture on release 1.1
   * - ``make vt``
     - the release 1.2 swap on release 1.1's routed database, the GDS, and
       each mode's check against release 1.1
   * - ``make vt-handoff``, ``make vt-views``
     - release 1.2's hand-off views into ``build/vt/handoff/``, and its timing
       models into ``views/release-1.2/``
   * - ``make vt-leakage``, ``make vt-leakage-bound``
     - leakage by class at TT, SS and FF for releases 1.1 and 1.2 and its
       check (after both sign-off runs), and release 1.1 with every standard
       cell at RVT
   * - ``make vt-compare-models``
     - release 1.2's timing models against release 1.1's, arc by arc
   * - ``make vt-scan-flush``, ``make vt-four-state``,
       ``make vt-check-targets``, ``make vt-check-floorplan``,
       ``make vt-ir-map``
     - the own checks and the IR map on release 1.2
   * - ``make 1g-place``, ``make 1g-route``, ``make 1g-gds``
     - release 2.0's patched copy in ``build/1g``, its synthesis at 1.0 ns and
       the stages of release 1.0 on it with the grade's settings, to the merged
       GDS; ``make 1g-STAGE`` runs the stages that ``flow/1g.mk`` lists for the
       grade
   * - ``make 1g-handoff``, ``make 1g-views``
     - release 2.0's hand-off views into ``build/1g/handoff/``, and its timing
       models into ``views/release-2.0/``
   * - ``make 1g-check-floorplan``, ``make 1g-check-floorplan-routed``,
       ``make 1g-check-targets``, ``make 1g-scan-flush``,
       ``make 1g-four-state``, ``make 1g-clock-gating``, ``make 1g-ir-map``,
       ``make 1g-picture``
     - the own checks, the IR map and the layout picture on release 2.0
   * - ``make hit-latency``, ``make 1g-hit-latency``
     - resident hits probed while doorbell checks are pending, on
       release 1.1's and release 2.0's RTL
   * - ``make 1g-sram-margin``, ``make 1g-leakage``
     - release 2.0 timed with the SRAMs at 1.5 times the typical view, and its
       leakage by class at TT, SS and FF (after its sign-off run)
   * - ``make compact-place``, ``make compact-route``, ``make compact-gds``
     - release 3.0's copy in ``build/compact``, its synthesis at 1.0 ns and
       the shared stages with the compact outline's settings
       (``flow/compact/``), to the merged GDS; ``make compact-STAGE`` runs the
       stages that ``flow/compact.mk`` lists
   * - ``make compact-check-floorplan``,
       ``make compact-check-floorplan-cases``,
       ``make compact-check-floorplan-routed``
     - the floorplan check of the placed and routed layout (slot, pin order,
       keep-out on M1 to M9), and its bad cases
   * - ``make compact-handoff``, ``make compact-views``
     - release 3.0's hand-off views into ``build/compact/handoff/``, and its
       abstract and timing models into ``views/release-3.0/``
   * - ``make compact-check-targets``, ``make compact-scan-flush``,
       ``make compact-four-state``, ``make compact-hit-latency``,
       ``make compact-clock-gating``, ``make compact-sram-margin``
     - the own checks on release 3.0
   * - ``make compact-band``, ``make compact-site-drop``
     - the cell area and mouth crossings of each channel, and the flow's drop
       at each bump site on the placed grid against release 2.0's
   * - ``make compact-ir-map RUN_NAME=NAME``, ``make compact-picture``
     - release 3.0's IR map from its sign-off run, titled with the run's
       name, and its layout picture, into ``doc/``
   * - ``make spare-place``, ``make spare-route``, ``make spare-gds``
     - release 3.1's copy in ``build/spare``: release 3.0's synthesis and
       settings with the spare stage after global placement
       (``flow/spare/``), to the merged GDS; ``make spare-STAGE`` runs the
       stages that ``flow/spare.mk`` lists
   * - ``make spare-same-netlist``, ``make spare-same-sources``
     - release 3.1's netlist from synthesis and its bump sources, each held to
       release 3.0's
   * - ``make spare-check-spares``, ``make spare-check-spares-cts``,
       ``make spare-check-spares-routed``
     - the spare check after placement (with its four bad copies), after the
       tree's repair and after routing; the last one writes the spare list
   * - ``make spare-check-floorplan``, ``make spare-check-floorplan-cases``,
       ``make spare-check-floorplan-routed``, ``make spare-check-targets``,
       ``make spare-scan-flush``, ``make spare-four-state``,
       ``make spare-hit-latency``, ``make spare-clock-gating``,
       ``make spare-sram-margin``, ``make spare-band``,
       ``make spare-site-drop``
     - release 3.0's own checks on release 3.1, with the chain check's
       unchained-flop case
   * - ``make spare-handoff``, ``make spare-views``
     - release 3.1's hand-off views into ``build/spare/handoff/``, the abstract
       compared with release 3.0's, and its timing models and spare list into
       ``views/release-3.1/``
   * - ``make spare-ir-map RUN_NAME=NAME``, ``make spare-picture``
     - release 3.1's IR map from its sign-off run and its layout picture, into
       ``doc/ir_map_3.1.png`` and ``doc/layout_3.1.png``
   * - ``make spare-dry-run``, ``make spare-dry-run-signoff``,
       ``make spare-dry-run-moved-cell``, ``make spare-dry-run-windows``
     - the dry run of a metal-only change on a scratch copy of release 3.1,
       its sign-off, the copy with a moved cell that must fail, and the DRC
       windows of the edit
   * - ``make fix-place``, ``make fix-route``, ``make fix-gds``
     - release 3.2's copy in ``build/fix``: release 3.0's copy with the
       patches in ``release-3.2/``, synthesized and laid out with release
       3.1's settings and spare stage (``flow/fix/``), to the merged GDS;
       ``make fix-STAGE`` runs the stages that ``flow/fix.mk`` lists
   * - ``make fix-bench``
     - the bench of release 3.2's copy through sign-off
   * - ``make fix-before-after``
     - each test of the mended faults on release 3.1's RTL, where it must
       fail, and on release 3.2's, where it must pass, and the resident run
       on both
   * - ``make fix-throughput``
     - the bank and resident runs of release 3.2's bench at 16, 32 and 48
       queue entries, after the check has failed a bad pending cache
   * - ``make fix-check-spares``, ``make fix-check-spares-cts``,
       ``make fix-check-spares-routed``
     - release 3.1's spare check on release 3.2, with its four bad copies;
       the last one writes the spare list
   * - ``make fix-check-floorplan``, ``make fix-check-floorplan-cases``,
       ``make fix-check-floorplan-routed``, ``make fix-check-targets``,
       ``make fix-check-targets-cases``, ``make fix-scan-flush``,
       ``make fix-four-state``, ``make fix-hit-latency``,
       ``make fix-clock-gating``, ``make fix-sram-margin``,
       ``make fix-band``
     - release 3.1's own checks on release 3.2
   * - ``make fix-same-sources``, ``make fix-site-drop``
     - release 3.2's bump sources held to release 3.1's, and the flow's drop
       at each site against release 3.1's
   * - ``make fix-handoff``, ``make fix-views``
     - release 3.2's hand-off views into ``build/fix/handoff/``, the abstract
       compared with release 3.0's, and its timing models and spare list into
       ``views/release-3.2/``
   * - ``make fix-ir-map RUN_NAME=NAME``, ``make fix-picture``
     - release 3.2's IR map from its sign-off run and its layout picture, into
       ``doc/ir_map_3.2.png`` and ``doc/layout_3.2.png``
   * - ``make clear-place``, ``make clear-route``, ``make clear-gds``
     - release 3.3's copy in ``build/clear``: release 3.2's copy with the
       patches in ``release-3.3/``, synthesized and laid out with release
       3.1's settings and spare stage (``flow/clear/``), to the merged GDS;
       ``make clear-STAGE`` runs the stages that ``flow/clear.mk`` lists
   * - ``make clear-bench``, ``make clear-lock``
     - the bench of release 3.3's copy through sign-off, and its lock check
   * - ``make clear-before-after``
     - each test that the patches add, and the resident run, on release
       3.2's RTL, where the test must fail and the resident rate stay below
       one event a cycle, and on release 3.3's, where the test must pass and
       the rate reach one, both with release 3.3's testbench
   * - ``make clear-throughput``
     - the bank and resident runs of release 3.3's bench at 16, 32 and 48
       queue entries, after the check has failed a bad pending cache
   * - ``make clear-check-spares``, ``make clear-check-spares-cts``,
       ``make clear-check-spares-routed``
     - release 3.1's spare check on release 3.3, with its four bad copies;
       the last one writes the spare list
   * - ``make clear-check-floorplan``, ``make clear-check-floorplan-cases``,
       ``make clear-check-floorplan-routed``, ``make clear-check-targets``,
       ``make clear-check-targets-cases``, ``make clear-scan-flush``,
       ``make clear-four-state``, ``make clear-hit-latency``,
       ``make clear-clock-gating``, ``make clear-sram-margin``,
       ``make clear-band``
     - release 3.1's own checks on release 3.3
   * - ``make clear-same-sources``, ``make clear-site-drop``
     - release 3.3's bump sources held to release 3.2's, and the flow's drop
       at each site against release 3.2's
   * - ``make clear-handoff``, ``make clear-views``
     - release 3.3's hand-off views into ``build/clear/handoff/``, the
       abstract compared with release 3.0's, and its timing models and spare
       list into ``views/release-3.3/``
   * - ``make clear-ir-map RUN_NAME=NAME``, ``make clear-picture``
     - release 3.3's IR map from its sign-off run and its layout picture, into
       ``doc/ir_map_3.3.png`` and ``doc/layout_3.3.png``
   * - ``make banks-place``, ``make banks-route``, ``make banks-gds``
     - release 3.4's copy in ``build/banks``: release 3.3's copy with the
       patches in ``release-3.4/``, synthesized and laid out with release
       3.1's settings and spare stage (``flow/banks/``), to the merged GDS;
       ``make banks-STAGE`` runs the stages that ``flow/banks.mk`` lists
   * - ``make banks-bench``, ``make banks-lock``
     - the bench of release 3.4's copy through sign-off, and its lock check
   * - ``make banks-before-after``
     - each test that the patches add, and the resident run, on release
       3.3's RTL, where every test must fail and the resident streams but the
       one-bank stream stay below one event a cycle, and on release 3.4's,
       where the tests and the resident run must pass, both with release
       3.4's testbench; the tests of the two listed misses must fail on both,
       and their figures are printed
   * - ``make banks-throughput``
     - the bank and resident runs of release 3.4's bench at 16, 32 and 48
       queue entries, after the check has failed a bad pending cache; the
       resident figure, a listed miss, is printed and not counted, and the
       resident run must pass
   * - ``make banks-check-spares``, ``make banks-check-spares-cts``,
       ``make banks-check-spares-routed``
     - release 3.1's spare check on release 3.4, with its four bad copies;
       the last one writes the spare list
   * - ``make banks-check-floorplan``, ``make banks-check-floorplan-cases``,
       ``make banks-check-floorplan-routed``, ``make banks-check-targets``,
       ``make banks-check-targets-cases``, ``make banks-scan-flush``,
       ``make banks-four-state``, ``make banks-hit-latency``,
       ``make banks-clock-gating``, ``make banks-sram-margin``,
       ``make banks-band``
     - release 3.1's own checks on release 3.4
   * - ``make banks-same-sources``, ``make banks-site-drop``
     - release 3.4's bump sources held to release 3.3's, and the flow's drop
       at each site against release 3.3's
   * - ``make banks-handoff``, ``make banks-views``
     - release 3.4's hand-off views into ``build/banks/handoff/``, the
       abstract compared with release 3.0's, and its timing models and spare
       list into ``views/release-3.4/``
   * - ``make banks-ir-map RUN_NAME=NAME``, ``make banks-picture``
     - release 3.4's IR map from its sign-off run and its layout picture, into
       ``doc/ir_map.png`` and ``doc/layout.png``
   * - ``make model``
     - the protocol models (outside CI, needs the Debian package rumur)

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - the design of release 1.0, one module per file; ``files.f`` gives the
       order
   * - ``tb/``
     - release 1.0's reference model, AXI memory and monitor, SRAM models,
       testbench, scan flush and four-state benches, and the pending list
   * - ``eco/``
     - release 1.1's patches to the RTL and testbench, and the patched copy's
       ``design.json``
   * - ``release-2.0/``
     - release 2.0's RTL patch, applied after release 1.1's, and its copy's
       ``design.json``
   * - ``release-3.0/``, ``release-3.1/``
     - the ``design.json`` of releases 3.0 and 3.1 (release 2.0's copy in
       their own folders)
   * - ``release-3.2/``
     - release 3.2's patches to the RTL and testbench, applied in name order
       to release 3.0's copy, and its copy's ``design.json``
   * - ``release-3.3/``
     - release 3.3's patches to the RTL and testbench, applied in name order
       to release 3.2's copy, and its copy's ``design.json``
   * - ``release-3.4/``
     - release 3.4's patches to the RTL and testbench, applied in name order
       to release 3.3's copy, and its copy's ``design.json``
   * - ``model/``
     - protocol models
   * - ``constraints/``
     - one constraints file per mode, and release 2.0's in ``release-2.0/``
   * - ``flow/``
     - floorplan, grid, scan, clock tree, routing, report, ECO, swap and
       hand-off scripts and settings; release 2.0's settings and pin script in
       ``1g/``, release 3.0's in ``compact/``, release 3.1's spare stage and
       dry run in ``spare/``, release 3.2's settings in ``fix/``, release
       3.3's in ``clear/`` and release 3.4's in ``banks/``
   * - ``tools/``
     - everything that names the tool set, with versions, hooks and log
       excerpts
   * - ``scripts/``
     - own checks and generators
   * - ``signoff/``
     - sign-off configurations of the eight releases and the dry run, their
       shared parts, the
       ECO's frozen-layout exceptions and the locked limits of 800 MHz,
       1 GHz and the compact outline
   * - ``views/``
     - the abstract and release 1.0's timing models (``make handoff``),
       release 1.1's in ``release-1.1/`` (``make eco-handoff``), release 1.2's
       in ``release-1.2/`` (``make vt-handoff``), release 2.0's in
       ``release-2.0/`` (``make 1g-handoff``), release 3.0's abstract and
       timing models in ``release-3.0/`` (``make compact-views``), release
       3.1's timing models and spare list in ``release-3.1/``
       (``make spare-views``), release 3.2's in ``release-3.2/``
       (``make fix-views``), and release 3.3's in ``release-3.3/``
       (``make clear-views``)
   * - ``doc/``
     - specification, interface, review, verification, models, integration,
       releases, usage, known weaknesses, pictures
   * - ``runs/``
     - the table of runs, the sign-off record and a record of each run that
       decided something
   * - ``tests/cases/``
     - inputs the project writes for its own checks
   * - ``tests/hit_latency/``
     - the test that probes hits while doorbell checks are pending
