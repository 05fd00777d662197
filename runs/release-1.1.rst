release-1.1: signoff-06 and the release run on a clean clone, eco-02
====================================================================

Release 1.1 was made on one clean clone with an empty build folder.

``make signoff`` ran with ``SIGNOFF_ARGS=--record`` on commit c595b78 (run
signoff-06), 97 minutes on 8 cores. The flow rebuilt release 1.0 from
synthesis to the merged GDS, and its routed DEF equals the route-12 DEF of the
working build byte for byte. Make then applied the patches to a copy,
synthesized it, ran the ECO stage on the routed database of release 1.0
(whose DEF also equals the working build's eco-02 DEF byte for byte), checked
that the ECO's removed cells are exactly the ones the configuration lists,
built the hand-off views of both releases, and ran the whole sign-off and
the own checks of each:

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_eco: 31 passed; not applicable: antenna, levels, record
   PASS 1.0-handoff
   PASS 1.0-signoff
   PASS 1.0-check-floorplan
   PASS 1.0-check-targets
   PASS 1.0-scan-flush
   PASS 1.0-four-state
   PASS 1.0-ir-map-1.0
   PASS 1.1-handoff
   PASS 1.1-signoff
   PASS 1.1-eco-check-floorplan
   PASS 1.1-eco-check-targets
   PASS 1.1-eco-scan-flush
   PASS 1.1-eco-four-state
   PASS 1.1-eco-ir-map
   14 passed, 0 failed

The ECO configuration's own lines, from its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           outline, pins, pin_order, placement, clock_tree: 0 changes;
           0 frozen.except names that match no change
   PASS  goals        8 of 8 items passed
           cells_added : 615 (at most 656)
           nets_rerouted : 1899 (at most 2000)
           cells_moved : 0 (at most 0)
   PASS  faults       2 of 2 items passed
           eco_chain_cut : the command exited with 2 and printed 'scan_chains: chain 1: 0 scan paths leave net'
           eco_capture_overwritten : caught by bench:run/test=bist

The recorded ``runs/signoff.csv`` (release 1.0's rows unchanged, release
1.1's added) and the IR map were committed as 3fd1bef. On that commit, with
the same build, ``signoff run signoff/mysore_vlpi_eco.toml -j 8 --release
--out build/signoff/release11`` ran every check of release 1.1 again with the
release bars in 41 minutes (run release-1.1). Its report marks the run as a
release, with no check left out:

.. code-block:: text

   PASS  lock, rebuilt (7 of 7), placement, size, grid, structure, crossings,
         design, equiv, parasitics, electrical (13 of 13), slack (42 of 42),
         corners, frozen (6 of 6), coverage, lvs, rtl, bench (16 of 16),
         macros, exceptions, constrained, clocks, sdc, power, routing, ir,
         gatesim (24 of 24), drc, mutants, goals (8 of 8), faults (2 of 2),
         record (24 of 24)
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS mysore_vlpi_eco: 32 passed; not applicable: antenna, levels

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-06)
     - Release 1.1 (signoff-06)
   * - setup, func / shift, SS
     - +286.7 / +865.3 ps
     - +264.0 / +801.9 ps
   * - hold, func / shift, FF
     - +6.3 / +6.3 ps
     - +4.8 / +4.8 ps
   * - worst setup path, func
     - ``u_regs.g_counter[3].value[0]`` to ``value[31]``
     - a doorbell check bit through the new read data logic to
       ``u_regs.reg_rdata[3]``
   * - worst hold path, FF
     - scan link between two clock gates
     - new scan link ``u_mbist.record_address_result[5]`` to
       ``record_address[7]``
   * - clock slew, TT
     - 26.5 ps
     - 47.7 ps, at ``u_mbist.record_valid``
   * - port registers from the mean arrival, SS
     - 13.4 ps
     - 13.3 ps
   * - power, TT, workload window
     - 33.7 mW
     - 33.8 mW
   * - static drop, VDD / VSS
     - 0.61% / 0.59%
     - 0.61% / 0.59%
   * - placed cells
     - 63,841
     - 64,120
   * - cells added, removed, moved
     -
     - 615, 336, 0
   * - nets routed again
     -
     - 1,899
   * - coverage, lines / branches
     - 98.6% / 98.2%
     - 98.6% / 98.2%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 17 of 20

The new paths, in the ECO stage's own timing on extracted wires (eco-02): the
worst setup of a new or rewired register is +230.9 ps at SS, at
``u_regs.reg_rdata[3]``, and the worst hold +5.0 ps at FF, at the scan input of
``u_mbist.record_address[7]``. Sign-off read these as +264.0 ps and +4.8 ps.

What failed on the way
----------------------

- The first cone extraction took every register of the touched units, and
  would have copied 1,312 cells, because resynthesis rebuilt unchanged logic
  from other cells (eco-01).
- Equivalence failed on the first ECO layout: ``u_ring.read_addr`` sits behind
  two inferred clock gates whose enable holds the read start, and only the
  data pins had been rewired (eco-01).
- The ECO first put the new flops' names into the database unescaped, so a
  register's clock gate could not be matched by name (eco-01).
- The 2 ps hold margin of the main flow left a new scan link at +2.6 ps at
  sign-off; 10 ps took 226 hold cells (eco-01 to eco-03).
- The floorplan check counted fill on the routed DEF of the ECO as
  utilization, 95.7%; the ECO's check now leaves utilization to the placed
  floorplan of release 1.0.

Not run: a release run of release 1.0 on this commit, which keeps its own
(release-1.0, on d27b8b1); flat timing at a top; timing of the new paths with
delays in simulation.
