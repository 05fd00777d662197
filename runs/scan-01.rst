scan-01 to scan-05: chains stitched by clock gate
=================================================

Route-09 took 4,153 hold buffers at the tree and 1,342 more at global
route, for a block of 70,705 cells. ``make hold-classes`` now sorts the
hold-critical endpoints (under 20 ps at FF, with the fast corner loaded
alone) and the hold cells into shift paths between chained flops,
functional register paths, SRAM pins and ports, at placement, on the tree
before repair, after the tree's repair and after routing. On route-09, shift
paths took 69% of the hold cells at the tree and 70% after routing:

.. code-block:: text

   stage cts, corner fast alone, hold uncertainty included, endpoints under 20 ps
   class         endpoints   worst_ps  hold_cells pins_with_cells
   shift             10990        5.5        2855           2720
   functional          533        9.2         563            259
   sram                103       14.3          97             46
   port                681        6.9         638            705

   shift link            chain links     under 20 ps       hold cells
   same_driver                  4129            2179                0
   between_gates                8269            7506             2317
   between_leaves                691             589               54
   ungated_into_gated            417             315              247
   gated_into_ungated            416             322              236

The cause is the stitch order. The chains were stitched by location alone,
and most clock gates are small (1,321 of the 1,343 drive eight flops or
fewer), so 8,269 of about 14,000 chain links ran from a flop behind one gate
to a flop behind another. In shift mode every gate is open, and such a link sees
the skew between the two gates. With ideal clocks a shift path has 15 to 20
ps of hold slack, so a few ps of skew already put it under the margin. No link
between flops on one clock driver took a hold cell.

The stitch now keeps the flops of one clock gate consecutive. The strips of
the seven ``clk`` chains are cut from the gates' groups in order of x, at
equal flop counts. Each chain passes the gated groups of its strip first,
down the west half and up the east half with each group's flops nearest
first, and then the ungated flops in the same way. The chain lengths stay
1,987 and 1,988, and chain 7 keeps its 119 flops. The links between gates
fell to 1,302, and their hold cells at the tree from 2,317 to 300 (run
scan-01).

We also set the hold margin from the gap between the flow and sign-off.
Sign-off read fast-corner hold 1.0 ps below the flow on route-08 and 0.2 ps
below on route-09, so the margin is now 2 ps, twice the larger gap. The
routed repair reads it through its own variable, because the stock flow
drops ``HOLD_SLACK_MARGIN`` before detailed routing. The lower margin alone
changed little (scan-02), because the repair after the tree kept slack in
hand at ends that met the margin. Limited to the ends under the margin, as
the routed repair already is, it took 1,035 hold buffers (scan-03), and 108
of them were on links between gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-09
     - scan-01: stitch by gate
     - scan-02: and margin 2 ps
     - scan-03: and missed ends only (taken)
   * - hold buffers at the tree
     - 4,153
     - 1,895
     - 1,909
     - 1,035
   * - hold buffers at global route
     - 1,342
     - 1,295
     - 1,265
     - 1,571
   * - hold cells in the routed block
     - 5,495
     - 3,190
     - 3,174
     - 2,606
   * - of which on shift paths
     - 3,852
     - 759
     -
     - 571
   * - hold, func / shift, FF, routed
     - +5.5 / +5.5 ps
     - +6.7 / +6.7 ps
     - +6.7 / +6.7 ps
     - +6.0 / +6.0 ps
   * - setup, func / shift, SS, routed
     - +310.6 / +864.6 ps
     - +322.0 / +887.2 ps
     - +335.0 / +888.7 ps
     - +306.0 / +886.3 ps
   * - insertion delay and skew, SS
     - 286.0 / 42.6 ps
     - 287.9 / 53.4 ps
     - 293.3 / 57.4 ps
     - 281.9 / 46.8 ps
   * - cells
     - 70,705
     - 68,483
     - 68,468
     - 67,900

Hold cells by class, before and after:

.. list-table::
   :header-rows: 1

   * - Class
     - under 20 ps before repair, route-09 / scan-03
     - cells at the tree, route-09 / scan-03
     - cells routed, route-09 / scan-03
   * - shift
     - 11,385 / 9,023
     - 2,855 / 119
     - 3,852 / 571
   * - functional
     - 547 / 437
     - 563 / 238
     - 680 / 766
   * - SRAM pins
     - 368 / 468
     - 97 / 79
     - 192 / 504
   * - ports
     - 733 / 836
     - 638 / 599
     - 769 / 765
   * - total
     - 13,033 / 10,764
     - 4,153 / 1,035
     - 5,495 / 2,606

``signoff run --only slack`` on scan-03 passed 42 of 42 items with
+316.6 ps of setup and +5.8 ps of hold at FF in both modes, 0.2 ps under
the flow's +6.0 ps. ``make scan-flush`` passed on all eight chains after
failing on its three broken copies, and ``make check-floorplan`` and
``make equiv`` passed. Detailed routing ended with no violation.

Costs and open points:

- The scan links are longer: 36,318 um between chained flops at placement,
  against 28,177 um, because each strip is swept twice and the large gates'
  groups (up to 251 flops, over 100 um wide) are walked whole. Routed wire
  grew by 0.6% (632,944 um against 628,900 um), and global route ended
  over the adjusted capacity on 245 gcell edges, against 173, with none
  short of tracks. The timing estimate right after the stitch fell from
  +177.8 ps to +95.9 ps, from the longer wires on the flops' QN nets, and
  was repaired by the tree stage.
- A variant that cut the strips by each flop's x and took each 20 um stripe
  in turn, gated groups first (scan-05), kept the links near their old length (+176.1
  ps after the stitch), but made 1,943 gate changes and took 3,763 hold cells.
  It was not taken.
- The stock repair at global route still adds 1,265 to 1,571 hold buffers
  in these runs (2,559 in scan-05) for a few dozen missed ends, since it cannot be limited to the
  ends under the margin. Skipping that repair (``SKIP_INCREMENTAL_REPAIR``,
  scan-04) stopped at the global-route gate with -6.1 ps of hold at FF, against the
  limit of -5 ps.
- The links between gates that remain took 457 hold cells after routing. A
  lockup latch on each would cost more area than those buffers, so none was
  added.
- The whole sign-off, the four-state check and the hand-off views were not
  run on this layout.
