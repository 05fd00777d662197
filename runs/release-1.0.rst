release-1.0: signoff-05 and the release run on a clean clone, route-12
======================================================================

Release 1.0 was made on one clean clone with an empty build folder.

``make signoff`` ran with ``SIGNOFF_ARGS=--record`` on commit 1ba242a (run
signoff-05). The flow rebuilt synthesis to the merged GDS (the routed DEF
equals byte for byte the route-12 DEF of the working build), then ``make
handoff`` built and checked the hand-off views, and the whole sign-off ran
with 8 cores in 41 minutes. A first attempt with ``--release --record``
stopped at once, because a release compares figures with the record and
cannot write it in the same run.

.. code-block:: text

   PASS  lock, rebuilt (7 of 7), placement, size, design, structure, grid,
         crossings, lvs, equiv, parasitics, electrical (13 of 13), slack (42 of
         42), corners, bench (16 of 16), coverage, routing, power, rtl,
         exceptions, constrained, clocks, sdc, gatesim (24 of 24), macros, ir,
         drc, mutants, goals (5 of 5), faults (6 of 6)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record

   PASS handoff
   PASS signoff
   PASS check-floorplan
   PASS check-targets
   PASS scan-flush
   PASS four-state
   PASS ir-map
   7 passed, 0 failed

The recorded ``runs/signoff.csv`` and the IR map were committed as d27b8b1.
On that commit, with the same build, ``signoff run
signoff/mysore_vlpi.toml -j 8 --release --out build/signoff/release`` ran
every check again with the release bars in 39 minutes (run release-1.0).
Its report marks the run as a release, with no check left out:

.. code-block:: text

   PASS  lock, rebuilt (7 of 7), placement, size, structure, design, grid,
         crossings, equiv, lvs, rtl, parasitics, electrical (13 of 13), slack
         (42 of 42), corners, coverage, bench (16 of 16), routing, macros,
         gatesim (24 of 24), exceptions, constrained, clocks, sdc, power, drc,
         ir, mutants, goals (5 of 5), faults (6 of 6), record (24 of 24)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS mysore_vlpi: 31 passed; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-04 (route-09, 32 entries)
     - signoff-05 (route-12, 16 entries)
   * - setup, func / shift, SS
     - 0 or better
     - +315.7 / +869.5 ps
     - +286.7 / +865.3 ps
   * - hold, func / shift, FF
     - 0 or better
     - +5.3 / +5.3 ps
     - +6.3 / +6.3 ps
   * - worst setup path, func
     -
     - ``rd_virq_ready`` to the output queue
     - ``u_regs.g_counter[3].value[0]`` to ``value[31]``
   * - worst hold path, FF
     -
     - scan link between two clock gates
     - scan link between two clock gates (``u_axi.slot_data``)
   * - port registers from the mean arrival, SS
     - 62.5 ps
     - passed
     - 13.4 ps
   * - clock slew, TT
     - 60 ps
     - passed
     - 26.5 ps
   * - power, workload window, TT
     -
     - 34.5 mW
     - 33.7 mW (21.7 SRAMs, 5.2 clock)
   * - worst static drop, VDD / VSS
     - 2.4%
     - 0.98 / 0.86%
     - 0.64 / 1.11%
   * - bumps
     -
     - 7 VDD, 7 VSS
     - 6 VDD, 5 VSS
   * - DRC, router violations
     - 0
     - 0, 0
     - 0, 0
   * - coverage, lines / branches
     - 90%
     - 98.8 / 98.3%
     - 98.6 / 98.2%
   * - mutants, all / control
     - 26 of 30, 14 of 20
     - 26 / 16
     - 26 / 17
   * - synthesized cells
     -
     - 60,477
     - 55,872
   * - placed cells, taps aside
     - 96,000
     - 70,705
     - 63,841
   * - die area
     - 37,408.4 um2
     - 37,408.4 um2
     - 36,103.3 um2
   * - own checks
     - all pass
     - 6 of 6
     - 7 of 7 (hand-off views now before sign-off)
   * - sign-off faults
     -
     - none entered
     - 6 of 6 caught

The worst VSS drop is at the SRAM clock buffer of configuration bank 3
(187.7, 105.8 um), at the east end of the SRAM band, which has no bump of its
own since the outline lost its x = 225 um column of sites. It is 1.38% at
1.25 times the workload's power, against 3%.

Not judged or not run:

- The DRC deck does not judge 86,288 markers in the rules that stock ASAP7
  blocks also break. The SRAMs are black boxes taken as their LEF pins in
  DRC and LVS, and ASAP7 has no LVS deck, so LVS traced metal and vias to the
  cells' pins.
- Paths through the SRAMs, their power and the drop rest on typical-only
  views, and glitch power is left out, so these are estimates.
- Equivalence compared the netlist with ``scan_en`` and ``test_mode`` at 0
  and left the scan outputs out. The scan flush covers the chains.
- Four mutants survive: a one-cycle check-hold window, the fill lane index
  bit 8, the BIST flush count and the inverted clock of one summary register
  (reasons in the verification document, from reading the RTL, not proofs).
