s31-01 and s31-02: release 3.1's first layouts, with spare cells
================================================================

Release 3.1 is release 3.0 with 57 spare groups placed after global
placement (design specification, Release 3.1). The stages are the shared ones
and release 3.0's, run with ``GRADE=spare`` into ``build/spare``
(``make spare-gds``). Synthesis gave release 3.0's netlist byte for byte
(``make spare-same-netlist``, sha256 7c81c195...). Both layouts ran from
synthesis to the merged GDS in about two minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - s31-01
     - 980484b
     - routed with no violation; sign-off's netlist reader refused it,
       because each tie cell shared its name with the net it drives
   * - s31-02
     - 9e4cdbf
     - tie cells renamed ``tiehi`` and ``tielo``, nets unchanged; every
       check but the record passes; kept

In s31-01 the tie cells were ``spare_<group>_tie_high`` and drove nets of
the same name. A DEF allows that, but a Verilog netlist does not:

.. code-block:: text

   ERROR: Cannot add cell `\spare_a0_tie_high' because a signal with the same
   name was already created at .../layout/final.v:65951.7-65951.24!

The same error stopped rtl, structure, crossings, equivalence, power and ir.
The tie cells are now ``spare_<group>_tiehi`` and ``spare_<group>_tielo``,
and the spare check also holds each tie's output on its net. Placement and
timing of s31-02 came out the same as s31-01's.

s31-02: spare stage and placement
---------------------------------

The stage read the SRAM halos from the cut rows (1.08 um beside, 0.684 um
below the lowest row under an SRAM) and found the four channels and the strip:

.. code-block:: text

   spare cells: SRAM halos 1.08 um beside, 0.684 um below
   spare cells: 57 groups of 15 cells (855 cells): south 33, v 5, a 5, b 5, c 5, strip 4
   scan stitch: 57 spare flops left off the chains

Groups v0 and v1 stand in channel V's 4.43 um rows as clusters over two
rows. Groups v2 to v4 lie above the tag SRAM, where channel V's rows reach
east to the next SRAM, and each fits in one row there.

The spare check (``make spare-check-spares``) first failed its four bad
copies of the placed layout, then passed it, the repaired tree and the
routed layout:

.. code-block:: text

   MISS spare_s05_1: output Y of spare_s05_1_nand2_0 drives net _000001_
   MISS spare_b2: no cell spare_b2_xnor2
   MISS spare_a3: spare_a3_tiehi is at (60.534, 117.45, 'FS', 'FIXED'), not fixed at (57.510, 117.450) FS
   MISS band column 105.942 to 126.030 um holds 0 full spare groups, 5 expected
   spare groups: 57 full of 57 listed, a 5, b 5, c 5, south 33, strip 4, v 5
   spare cells: 855 placed, 98.9 um2
   band columns: 5, groups [5, 5, 5, 5, 4]
   logic cells: 65451, farthest from a full group 15.5 um (output2057)
   SPARES PASS

The floorplan check passed with the spare flops counted apart, and its new
bad copy, a functional flop taken out of chain 0, failed it:

.. code-block:: text

   note: utilization 67.4% of a 29765 um2 core
   note: 57 spare flops off the chains, 0 on them
   note: chains [1868, 1869, 1868, 1869, 1868, 1869, 1869, 119]
   FLOORPLAN PASS
   MISS 1 scan flops are on no chain

The first try of the targets for the spare checks (commit 2b6172f) piped the
check through ``tee``, so make saw tee's status. Sign-off's two spare fault
items caught it (``the command exited with 0``). The targets now keep the
check's status, and the faults passed 11 of 11.

s31-02: against release 3.0
---------------------------

Flow figures after routing (``make spare-gds``), and the targets check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (c3-02)
     - Release 3.1 (s31-02)
   * - placed setup at SS, flow
     - +12.3 ps
     - +13.7 ps
   * - routed setup at SS / hold at FF, func, flow
     - +39.6 / +9.8 ps
     - +61.4 / +9.6 ps
   * - routed cells, cell area, utilization
     - 64,846, 10,032.3 um2, 68.0%
     - 66,306, 10,164.5 um2, 68.4%
   * - hold buffers after the tree
     - 849
     - 1,461
   * - SLVT share
     - 3.8%
     - 4.0%
   * - insertion at SS, limit 300 ps
     - 269.4 ps
     - 289.2 ps
   * - port registers from the mean, SS / FF, limit 50 ps
     - 13.3 / 9.2 ps
     - 13.8 / 8.9 ps
   * - clock slew, worst corner, limit 60 ps
     - 47.3 ps
     - 46.1 ps
   * - SRAM margin on the pending read-modify-write at 1.5 times the view
     - +4.6 ps
     - -17.8 ps (a report, not a limit)
   * - worst drop at a site on the placed grid, VDD / VSS
     - 9.90 / 9.69 mV
     - 10.17 / 8.42 mV

The spares add 855 cells, and most of the rest of the 1,460 are 612 more
hold buffers after the tree, in a placement that moved around the fixed
groups. The
insertion delay rose by 20 ps and stays 11 ps under its limit. The pending
read-modify-write keeps +4.6 ps at 1.5 times the SRAM view in release 3.0
and misses by 17.8 ps in release 3.1; its typical-view slack is within the
signed-off +58.9 ps at SS. Both are reported, not judged, as for release 2.0
(-33.4 ps).

The abstract built from s31-02 is release 3.0's byte for byte
(``make spare-views`` compares them), and the twelve bump sources that the
generator wrote from the placed layout are release 3.0's
(``make spare-same-sources``).

s31-02-signoff: sign-off of the working build
---------------------------------------------

``signoff run signoff/mysore_vlpi_spare.toml -j 8`` on the working build
took 18 minutes. Every check passed but ``record``, which needs the first
run with ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 219 s
   PASS  ir           2 of 2 items passed, 721 s
   PASS  drc          3 of 3 items passed, 838 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mysore_vlpi_spare (not signed off): 29 passed; failed: faults, record; not applicable: frozen, antenna, levels

The faults line is the tee fault above, which passed 11 of 11 on the same
build once mended (``--only faults``). Sign-off read setup +58.9 ps at SS in
``func`` and +424.1 ps in ``shift``, hold +9.3 ps at FF, +17.2 ps at TT and
+27.8 ps at SS, 41.12 mW and a drop of 1.11% on VDD (7.75 mV) and 1.02% on
VSS (7.15 mV). The constraint checks passed with the 57 tied-clock flops in
place (review case R31-9).

Release 3.0's open questions
----------------------------

Three questions left open by release 3.0 were answered on its signoff-09
build, and on s31-02.

**The worst drop.** ``scripts/grid_channels.py`` counts, for each region of
the band, the followpins, the straps of each layer, the vias and the length
along the grid to a bump-fed M9 point, and places sign-off's worst drop. In
signoff-09 both worst points lie 1.3 um above the tag SRAM (8.68 mV VDD at
(31.698, 101.790), 9.87 mV VSS at (31.698, 102.060), on a clock leaf
buffer), not in channel V. The rows there continue channel V's rows east over
the tag SRAM:

.. list-table::
   :header-rows: 1

   * - Region (signoff-09)
     - M5 straps a rail
     - M6 straps over the rows
     - Worst drop VDD / VSS
   * - channel V
     - 1
     - 7, covering 38% / 29% of the width
     - 5.30 / 5.47 mV
   * - over the tag SRAM
     - 1 (at x 28.572 / 28.380)
     - 3, stopping at x 28.632 / 28.440
     - 8.68 / 9.87 mV
   * - channel A
     - 3
     - 7
     - 7.15 / 7.66 mV
   * - channel B
     - 4
     - 7
     - 6.67 / 6.29 mV

No design has M3 or M4 straps, so a row joins the grid only at an M5 strap.
Over the tag SRAM one M5 strap a rail serves 8.9 um of rows (two in release
2.0, where the 5.4 um strap pitch fell otherwise), its first M6 crossing lies
9.8 um above the SRAM, the SRAM's own grid stops at its top edge, and the
logic grid's M6 straps are cut at x 23.2 by the SRAM's halo. Nothing but
followpins serves x 28.6 to 32.2, where the clock leaf buffer stands 3.1 um
from the only stack. So the cause is a local gap in the grid over the tag
SRAM, not channel V itself, which drops less than channels A and B.

Release 3.1 shares it on VSS: its worst VSS point is 7.15 mV at
(31.455, 101.52), in the same rows. Its worst VDD point moved to a clock leaf
buffer at the band's foot in the south region (7.75 mV at (106.488, 58.05)),
and the rows over the tag SRAM read 5.80 mV on VDD.

**SRAM nets to the south (R3-2).** The band report now also counts nets from
an SRAM pin straight to the logic south of the band, for the channel that
the pin faces. On release 2.0's routed layout (run 1g-05), from which the
specification derived release 3.0's widths, they add 58, 62, 32 and 29 nets
to channels V, A, B and C (152 nets). With the specification's rule, channel
B's track floor rises from 19.45 to 20.50 um, and the widths would have been
6.426, 21.114, 23.004 and 10.490 um against 6.588, 21.384, 22.248 and
10.814 um (rounded to the nearest site). Every width would have changed by
0.16 to 0.76 um, channel B most. Release 3.0's own routed layout counts 884
nets across B's mouth with them (a track floor of 20.6 um, under its
22.248 um) and routed with no violation, so the widths stand. Release 3.1
counts 888.

**The first select stage by bank (R3-6).** Family 2b at SS in ``func``, worst
path from each bank's start points to stage A, in ps:

.. list-table::
   :header-rows: 1

   * - Bank
     - Configuration, 3.0
     - Pending, 3.0
     - Configuration, 3.1
     - Pending, 3.1
   * - 0
     - +66.2
     - +137.7
     - +91.0
     - +162.0
   * - 1
     - +40.5
     - +99.1
     - +125.1
     - +146.0
   * - 2
     - +61.1
     - +116.1
     - +101.7
     - +170.4
   * - 3
     - +90.1
     - +107.7
     - +129.7
     - +158.8

Release 3.0's family figure of +40.5 ps comes from configuration bank 1, not
from banks 2 and 3. Family 2b has no SRAM arc, so the figures are the same at
1.5 times the SRAM view.

Not run on these layouts: the dry run of a metal-only change (its own
record), and the clean-clone ``make signoff`` (run signoff-10).
