c3-01 and c3-02: the compact outline's floorplan and first layout
=================================================================

Release 3.0 is release 2.0 in a die of 214.164 x 144.72 um (design
specification, Release 3.0). The stages are the shared ones, run with
``GRADE=compact`` into ``build/compact`` (``make compact-gds``). Synthesis of
release 2.0's patched copy gave release 2.0's netlist byte for byte: 56,960
cells, 13,205 registers, 18,301 um2 with the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Outcome
   * - c3-01
     - synthesis and floorplan only, to try the pin, channel and keep-out
       scripts before the layout runs
     - 941 signal pins placed in release 1.0's order on every edge; M8 and
       M9 straps cut at the keep-out; 65.8% utilization at the floorplan
   * - c3-02
     - synthesis to the merged GDS, with the band widths re-derived with the
       SRAM halos
     - placed setup at SS +12.3 ps with no overflow, so it went on to the
       tree and routing; routed with no violation; kept

Run c3-01 was made on a build folder that was later lost with its machine,
so only the figures above remain. Run c3-02 was made at commit 9453eac on a
fresh build folder, in which releases 1.0 to 2.0 were also rebuilt first and
gave the eight routed DEFs and netlists of run signoff-08 byte for byte
(release 2.0's routed DEF d13e821d, netlist 99e46d18).

c3-02: placement
----------------

The placed floorplan check passed (``make compact-check-floorplan``):

.. code-block:: text

   note: utilization 67.1% of a 29765 um2 core
   note: die 214.164 x 144.72 um (30994 um2) in a slot of 214.2 x 144.8 um
   note: pin order west 121, east 84, south 698, north 38 as in views/mysore_vlpi.lef
   note: chains [1868, 1869, 1868, 1869, 1868, 1869, 1869, 119]
   FLOORPLAN PASS

The three bad copies of the placed layout each failed it
(``make compact-check-floorplan-cases``):

.. code-block:: text

   MISS die 230 x 134.72 um does not fit the slot of 214.2 x 144.8 um
   MISS supply wire on M9 in the keep-out at [203.164, 124.72, 205.164, 144.72]
   MISS pins on the south edge leave the reference order at place 0 (axi_awlen[4] where the reference has axi_awsize[1])

The first try of the two last cases found nothing to change, since the
layout's DEF indents its supply nets and marks its pins FIXED. The case
generator was mended to read both before the cases were judged.

The band report (``make compact-band``) on the placed and the routed layout:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Cells placed
     - Cells routed
     - Nets through the mouth, routed
     - Release 2.0 (1g-05) cells, nets
   * - V
     - 6.588 um
     - 150 um2
     - 162 um2
     - 251
     - 145 um2, 199
   * - A
     - 21.384 um
     - 975 um2
     - 1,004 um2
     - 445
     - 904 um2, 433
   * - B
     - 22.248 um
     - 854 um2
     - 927 um2
     - 879
     - 718 um2, 848
   * - C
     - 10.814 um
     - 242 um2
     - 261 um2
     - 252
     - 324 um2, 341
   * - south of the band
     - 
     - 6,463 um2
     - 6,698 um2
     - 
     - 

The report counts a net at a mouth only where a cell in the channel joins
logic south of the band. A net from an SRAM pin straight to the south logic
is counted in no channel, so the counts are a floor (review case R3-2).

Static drop on the placed grid
------------------------------

``make compact-site-drop`` runs the flow's own static analysis on the placed
grid of both releases, with each one's bump sources and the flow's default
activity, and lists the worst drop at each site:

.. list-table::
   :header-rows: 1

   * - Rail
     - Site
     - Release 3.0
     - Release 2.0
   * - VDD
     - (25, 25)
     - 6.50 mV
     - 5.11 mV
   * - VDD
     - (125, 25)
     - 9.45 mV
     - 8.52 mV
   * - VDD
     - (75, 75)
     - 6.52 mV
     - 7.12 mV
   * - VDD
     - (175, 75)
     - 10.48 mV
     - 6.34 mV
   * - VDD
     - (25, 125)
     - 9.33 mV
     - 5.88 mV
   * - VDD
     - (125, 125)
     - 6.22 mV
     - 6.04 mV
   * - VDD
     - (225, 25)
     - none
     - 4.55 mV
   * - VSS
     - (75, 25)
     - 5.52 mV
     - 5.87 mV
   * - VSS
     - (175, 25)
     - 9.69 mV
     - 5.98 mV
   * - VSS
     - (25, 75)
     - 5.97 mV
     - 6.43 mV
   * - VSS
     - (125, 75)
     - 6.39 mV
     - 7.19 mV
   * - VSS
     - (75, 125)
     - 7.45 mV
     - 5.58 mV
   * - VSS
     - (175, 125)
     - 8.19 mV
     - 4.61 mV
   * - VSS
     - (225, 75)
     - none
     - 4.12 mV

The worst VDD point moves from (125, 25) to (175, 75), and the worst VSS
point to (175, 25): the sites nearest the southeast logic, which release
2.0's east column fed. The worst drops are 10.48 mV (1.66% of 631 mV) on VDD
and 9.69 mV (1.54%) on VSS, against 8.52 mV (1.35%) and 7.19 mV (1.14%),
within the 2.4% limit, so the grid stays as designed. Sign-off judges the
drop at the workload's power.

Correction, made with release 3.1: the site script took the supply as the
rounded worst drop over its rounded percentage (631 mV here), so every VDD
figure above is too high by the error. Read as printed (630 mV), the same
drop files of this layout give 9.90 mV (1.57%) at (175, 75) against 8.94 mV
(1.42%) at release 2.0's worst VDD site (``make compact-site-drop`` on the
same build). The VSS figures do not depend on the supply and stand.

c3-02: clock tree and routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS unless named)
     - Release 2.0 (1g-05)
     - Release 3.0 (c3-02)
   * - placed setup, func
     - -55.1 ps
     - +12.3 ps
   * - placed utilization (detailed placer)
     - 57.7%
     - 67.4%
   * - insertion delay after routing
     - 273.8 ps
     - 269.4 ps
   * - skew at the registers
     - 52.6 ps
     - 36.3 ps
   * - largest clock slew at a register, worst corner
     - 48.9 ps
     - 47.3 ps
   * - port registers from the mean arrival
     - 11.7 ps
     - 13.3 ps
   * - hold buffers after global route
     - 1,172
     - 1,103
   * - global route, edges over the adjusted capacity
     - 4 (none short of tracks)
     - 9 (none short of tracks)
   * - detailed route violations
     - 0
     - 0
   * - wire length
     - 547,825 um
     - 556,119 um
   * - routed setup, func
     - +47.7 ps
     - +39.6 ps
   * - routed hold at FF, func
     - +6.6 ps
     - +9.8 ps
   * - cell area, routed utilization
     - 10,025 um2, 58.2%
     - 10,032 um2, 68.0%
   * - SLVT share
     - 
     - 3.8%

The families at risk after routing, worst slack at SS in the flow
(``make compact-worst-paths``):

.. list-table::
   :header-rows: 1

   * - Family
     - Release 2.0
     - Release 3.0
   * - 1a pending write stage
     - +56.9 ps
     - +82.6 ps
   * - 2b priority select, first stage
     - +74.3 ps
     - +40.5 ps
   * - 3b west inputs
     - +57.8 ps
     - +41.9 ps
   * - 3c east inputs
     - +46.6 ps
     - +46.0 ps
   * - 3e south ports
     - +57.7 ps
     - +68.9 ps

Channel B's extra width shows in the pending write stage, 26 ps better. The
select's first stage is the worst family, from configuration bank 1's line
(``u_cfg.result_line[140]``), with its bank 2 and 3 parts south of the band as
planned. A report for each bank was not made. The west inputs lose 16 ps on
the pin's way to the ingress queue.

The SRAM margin (``make compact-sram-margin``: SS with the SRAMs' late delay
and checks at 1.5 times their typical view) is +4.6 ps on the pending
read-modify-write, against -33.4 ps for release 2.0 (``make 1g-sram-margin``
on the same working build). The worst path's cells take 846.8 ps, from pending
bank 0's read data to bank 2's write data, against 901.8 ps from bank 0 to
itself in release 2.0. We take the gain to come from the wider channel B,
which gives the merge logic room beside the banks; the two paths were not
compared stage by stage.

The targets check passed (``make compact-check-targets``):

.. code-block:: text

   slvt_share                                  3.8% of 64846  at most 28%                    PASS
   insertion_delay_slow                             269.4 ps  at most 300 ps                 PASS
   port_register_offset_slow                         13.3 ps  at most 50 ps                  PASS
   port_register_offset_fast                          9.2 ps  at most 50 ps                  PASS
   clock_slew_worst_corner                           47.3 ps  at most 60 ps                  PASS
   TARGETS PASS

The routed floorplan check (keep-out on M1 to M9, signal wiring included)
passed, and failed on a copy of the routed layout with one signal wire added
on M3 in the keep-out:

.. code-block:: text

   MISS net _000001_ is routed on M3 in the keep-out at [202.164, 134.72, 206.164, 134.72]

The clock gating check of the failure record and the hand-off views check
(keep-out free of every shape on every layer of the abstract) passed.

Sign-off on the working build (c3-02-signoff)
---------------------------------------------

Before the clean-clone run, ``signoff run signoff/mysore_vlpi_compact.toml -j 6``
ran on the working build of c3-02 (commit 99edbed). Every check passed but
the record, which has no row for the configuration until a run with
``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 724 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  faults       8 of 8 items passed, 123 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mysore_vlpi_compact: run once with --record, and commit it
   SIGNOFF FAIL mysore_vlpi_compact (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.0 (signoff-08)
     - Release 3.0 (c3-02-signoff)
   * - setup, SS, func / shift
     - +48.3 / +496.9 ps
     - +42.9 / +466.1 ps
   * - hold, FF / SS / TT
     - +7.0 / +16.9 / +14.8 ps
     - +9.2 / +32.4 / +17.6 ps
   * - power at the workload, TT
     - 40.98 mW
     - 41.11 mW
   * - static drop, VDD / VSS
     - 0.79% / 0.82%
     - 1.24% (8.68 mV) / 1.41% (9.87 mV)
   * - die area
     - 36,103 um2
     - 30,994 um2
   * - DRC windows judged
     - 77 of 384
     - 66 of 330

The flow read +9.8 ps of hold at FF and sign-off +9.2 ps, a gap of 0.6 ps, so
the 9 ps repair margin left 2.2 ps above release 2.0's +7.0 ps. The worst
point of both rails lies in channel V, between the tag array and the vPE
ways, about 100 um up from the south edge and about 25 um from the nearest
sites of each rail. The likely cause is that the channel's rows, 6.6 um wide
between two SRAM halos, are reached by few straps of the logic grid and draw
along their followpins; this was not confirmed from the grid's shapes. The
point stays within the 2.4% limit, and the IR map of the sign-off run shows
it.

Not run, or not judged
----------------------

- The flow's drop estimate uses its default activity, not the workload's.
- The select family was not reported bank by bank.
