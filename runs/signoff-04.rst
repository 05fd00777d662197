signoff-04: SIGNOFF PASS on a clean clone, route-09
===================================================

``make signoff`` ran with ``SIGNOFF_ARGS=--record`` on a clean clone of
commit 5cf7bc3 with an empty build folder. The flow rebuilt route-09 and the
whole sign-off ran with 8 cores in about 42 minutes.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, rtl, lvs,
         electrical (13 of 13), parasitics, slack (42 of 42), corners, macros,
         equiv, bench, routing, coverage, exceptions, constrained, clocks, sdc,
         power, gatesim (24 of 24), drc, ir, mutants, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mysore_vlpi: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

   PASS signoff
   PASS check-floorplan
   PASS check-targets
   PASS scan-flush
   PASS four-state
   PASS handoff
   PASS ir-map
   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-03 (route-08)
     - signoff-04 (route-09)
   * - setup, func / shift, SS
     - 0 or better
     - +323.6 / +819.8 ps
     - +315.7 / +869.5 ps
   * - hold, func / shift, FF
     - 0 or better
     - +4.1 / +4.1 ps
     - +5.3 / +5.3 ps
   * - port buffers (electrical)
     - every port
     - 14 scan ports without
     - all
   * - power, workload window, TT
     -
     - 34.4 mW
     - 34.5 mW
   * - worst static drop, VDD / VSS
     - 2.4%
     - 0.84% (one figure)
     - 0.98% / 0.86%
   * - DRC, router violations
     - 0
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 90%
     - 98.8 / 98.3%
     - 98.8 / 98.3%
   * - mutants, all / control
     - 85% / 70%
     - 86.7 / 80%
     - 86.7 / 80%

Not judged or not run:

- The DRC deck ran on 77 of the die's 384 windows, and 90,646 markers in 15
  rules that stock ASAP7 blocks also break are not judged. The SRAMs are
  black boxes taken as their LEF pins in DRC and LVS, and ASAP7 has no LVS
  deck, so LVS traced metal and vias to the cells' pins.
- Paths through the SRAMs, their power and the drop rest on typical-only
  views, and glitch power is left out.
- ``record`` wrote ``runs/signoff.csv`` in this run and compared nothing.
- In this run the own checks' make targets rebuilt the flow from synthesis
  once more before they ran, because the simulation stamps' tool version
  reached the flow's stamps. They judged that rebuilt layout, whose routed
  DEF equals byte for byte the one that the sign-off run judged (its
  ``layout/final.def``). The stamp fault is fixed (commit 6f572ec). On the
  clone, with the fix, ``make gds`` then found every stage up to date, and
  ``check-floorplan``, ``check-targets``, ``scan-flush``, ``four-state`` and
  ``handoff`` passed again without rebuilding anything.
