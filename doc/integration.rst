Mysore-VLPI integration notes
=============================

Mysore-VLPI is a flat hard block. The die holds four copies, one per I/O
quadrant, each placed with its west edge toward the ITS translation stage,
its east edge toward the redistributor fabric and its south edge toward the
mesh stop. The port behaviour is stated in the interface specification
(Mysore-VLPI interface), and the structure in the design specification.

Figures below come from the route-12 layout of release 1.0. Clock arrivals,
model checks and slack comparisons come from ``make handoff`` on route-12,
sign-off's slack and power from run signoff-05 on the same layout, and the
drop from run grid-02, which fed that layout from the bumps listed under
Power. Section Release 1.1 gives what changes with the ECO of release 1.1.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 232.146 um by 155.52 um
   * - core
     - 229.986 um by 151.2 um from (1.08, 2.16) um
   * - keep-out
     - 25 um by 25 um in the northeast corner, from (207.146, 130.52) um to
       the corner
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 (horizontal) and M9 (vertical), power only

Every input is taken as driven by ``BUFx2_ASAP7_75t_L`` and every output as
loaded with 10 fF. Outside delays count from the mean arrival of the port's
clock at the block's registers (see Clocks).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Clock
     - Outside delay, in and out
   * - west
     - ``its_evt_*``, ``its_cmd_*``, ``its_rsp_*``
     - M4, M6
     - ``clk``
     - 450 ps
   * - west
     - ``clk``, ``rst_n``, ``rst_por_n``
     - M4, M6
     - 
     - resets bounded to 1.25 ns
   * - east
     - ``rd_virq_*``, ``rd_db_*``
     - M4, M6
     - ``clk``
     - 680 ps
   * - south
     - ``axi_*``
     - M5, M7
     - ``clk``
     - 560 ps
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``scan_in[7]``, ``scan_out[7]``
     - M5, M7
     - ``clk_ring``
     - 4.5 ns
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - M5, M7
     - ``clk``
     - 4.5 ns
   * - north
     - ``clk_ring``, ``rst_ring_n``
     - M5, M7
     - 
     - reset bounded to 1.25 ns

Clocks
------

``clk`` is 1.25 ns and ``clk_ring`` 10 ns, asynchronous to each other. Both
are 10 ns in shift mode. The mean arrival is the average, over the clock's
rising-edge registers (clock gates and SRAMs aside), of the midpoint of each
register's early and late arrival, with the constraints' derates. The early
and late means are what the standalone constraints add to the budgets. The
insertion delay is the latest arrival at a register. The router's clock
report on route-12 gives 40.6 ps of skew on ``clk`` at slow and 33.1 ps at
fast.

.. list-table:: ``clk``, 13,054 registers, make handoff on route-12
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Mean arrival
     - Early mean
     - Late mean
   * - slow
     - 264.3 ps
     - 221.7 ps
     - 204.6 ps
     - 238.8 ps
   * - typical
     - 207.1 ps
     - 170.9 ps
     - 158.1 ps
     - 183.8 ps
   * - fast
     - 176.9 ps
     - 143.5 ps
     - 133.0 ps
     - 154.1 ps

.. list-table:: ``clk_ring``, 121 registers, make handoff on route-12
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Mean arrival
     - Early mean
     - Late mean
   * - slow
     - 131.1 ps
     - 119.1 ps
     - 110.7 ps
     - 127.6 ps
   * - typical
     - 102.6 ps
     - 92.6 ps
     - 86.3 ps
     - 99.0 ps
   * - fast
     - 87.4 ps
     - 78.0 ps
     - 72.8 ps
     - 83.2 ps

Resets
------

All three resets are active low, asserted asynchronously and released through
a two-stage synchronizer on their own clock.

1. At power-up, and again after manufacturing test, ``rst_n``, ``rst_por_n``
   and ``rst_ring_n`` are low together for at least 16 ``clk`` edges and 2
   ``clk_ring`` edges, with both clocks running, ``scan_en`` and
   ``test_mode`` low and the mesh stop in reset.
2. ``rst_n`` and ``rst_por_n`` are released in either order. ``rst_por_n``
   resets the AXI master without a drain, so it is asserted only while the
   mesh stop is in reset too.
3. The core leaves reset once both are high and the AXI master has drained,
   which ends within 1,024 cycles of the first fall of ``rst_n``. The ports
   open then.

The interface specification (section Reset) gives the sequence and the
outputs in reset. ``rst_n`` alone later resets the core after the AXI master
has drained, so the mesh stop may stay out of reset. ``rst_ring_n`` resets the
ring side alone, in any order with the other two, and ``clk_ring`` must run
while it is low. The core keeps running and its registers keep their values.

Test
----

``shift`` mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at
10 ns. With ``test_mode`` high the reset pins bypass the synchronizers, so scan
controls every reset. Chains invert, because ASAP7 scan flops have only QN.
Every ``scan_in`` and ``scan_out`` passes an AND gate with ``scan_en``, so in
functional mode ``scan_in`` is not read and ``scan_out`` is low. ``scan_en`` to
``scan_out`` is the block's only combinational path. During shift every
functional output toggles with the scan data, so the mesh stop, the ITS stage,
the redistributor fabric and the ring neighbours are in test or in reset while
the block is in test mode, and test mode is left through the power-up reset.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0, 3
     - ``clk``
     - 1,862
   * - 1, 2, 4, 5, 6
     - ``clk``
     - 1,863
   * - 7
     - ``clk_ring``
     - 119

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.
``mysore_vlpi_scan_chains.csv`` lists every flop of every chain in shift order,
with the number of inversions between ``scan_in`` and that flop. The 41 first
stages of the synchronizers are kept off the chain ends.

Memory BIST is started and read back over the register ring. A write of 1 to
bit 0 of ``BIST_CTRL`` (0x0A) closes the event and command ports, drains the
pipeline and the AXI master, runs a March C- over all eleven SRAMs at ``clk``
speed and clears the caches. ``BIST_STATUS`` (0x0B) reads busy (bit 0), done
(bit 1), pass (bit 2) and one failing bit for each SRAM (bits 26:16).

Power
-----

The block's grid is fed from the chip's bump array, a checkerboard of VDD and
VSS bumps on a 50 um pitch with the first site 25 um in from the southwest
die corner. A site is VDD where its column and row indices add to an even
number. Fifteen sites have a 16 um pad over the die, in five columns (x = 25
to 225 um) and three rows (y = 25, 75 and 125 um). The pads of the x = 225 um
column hang 0.854 um past the east edge.

.. list-table::
   :header-rows: 1

   * - Use
     - Bumps (um)
   * - block VDD
     - (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125),
       (125, 125)
   * - block VSS
     - (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125),
       (175, 125)
   * - monitor
     - (225, 125)

The pad at (225, 125) runs from y = 117 um to 133 um and so reaches 2.48 um
over the keep-out, whose south edge is at 130.52 um. It is the only pad that
reaches the keep-out, so this bump is the monitor's. In the checkerboard it
is a VDD site. The block draws nothing from it, but its own straps run under
the pad, each 2 um wide and across the whole die:

.. list-table:: Block straps under the monitor's pad
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - M9, vertical
     - x = 220.312 and 226.562 um
     - x = 217.187, 223.437 and 229.687 um
   * - M8, horizontal
     - y = 120.312, 126.562 and 132.812 um
     - y = 117.187, 123.437 and 129.687 um

Each rail's M8 and M9 straps are joined by vias at every crossing, also
under this pad. At the monitor's site the top must meet these rules:

- No via of the monitor's bump lands on these straps. The pad covers straps
  of both rails, and a via on either would join the monitor's supply to the
  block's grid.
- The monitor's supply reaches the monitor without touching the straps,
  either through the top's redistribution from outside the block or down
  through the 1.125 um gaps between the straps over the keep-out, which the
  abstract leaves open.

At each of the block's fourteen sites the pad's vias land on the M9 straps of
the pad's own rail inside the die. The pad at (225, 25) covers two VDD
straps, and every other pad three of its own rail.
Sign-off's drop analysis feeds each of the fourteen bumps at three points
along every M9 strap of its rail under the pad.
``signoff/mysore_vlpi.power.toml`` holds these points and
``make power-sources`` writes it from the placed design.

.. list-table:: Peak workload, runs signoff-05 and grid-02, estimates
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - power at the typical corner, workload storm window
     - 33.7 mW (21.7 mW SRAMs, 5.2 mW clock, 1.6 mW leakage)
     -
   * - static drop, VDD
     - 4.30 mV (0.61%)
     - 2.4%
   * - static drop, VSS
     - 4.11 mV (0.59%)
     - 2.4%, which is 3% at 1.25 times the power

At 1.25 times the power the drop scales to 0.77% on VDD and 0.73% on VSS.
The worst VDD point is the clock buffer of configuration bank 3's SRAM
(187.7, 105.6 um), at the east end of the SRAM band, 33 um from the nearest
VDD bump at (175, 75). The worst VSS point is a leaf buffer of the ``clk``
tree at (46.5, 48.1 um).
``make ir-map`` draws the drop over the die for each rail, with the bump
feed points, from a sign-off run of release 1.0. The newest committed map,
``doc/ir_map.png``, is release 3.4's (section Release 3.4).

What the block expects of its neighbours
----------------------------------------

- Drivers no weaker than ``BUFx2_ASAP7_75t_L`` on every input and at most
  10 fF on every output, with the outside delays above.
- Clock edges at ``clk`` and ``clk_ring`` no sharper than such a driver gives.
  Hold inside the block depends on it in shift mode. On route-09, with an
  ideal edge at the clock ports, shift hold read -1.1 ps at slow and -4.3 ps
  at fast, against +19.9 ps and +5.5 ps with the driver.
- Every valid/ready port transfers on a rising ``clk`` edge at which both are
  high. A valid, once high, holds with its data until the transfer. No output
  depends combinationally on an input.
- The mesh stop takes INCR bursts of 32-byte beats, at most two beats, with
  responses of different IDs in any order. It is not reset with the block.
- The ring delivers byte-wide packets framed by ``ring_in_frame``, with at
  least one idle byte between packets. Every packet leaves the block 2
  ``clk_ring`` cycles later, changed or not.
- The keep-out is the monitor's. The block has no cell and no M1 to M7
  wiring there, and only its own M8 and M9 straps cross it.
- The bump at (225, 125) is the monitor's and has no via onto the block's
  straps under its pad (see Power).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the finished
layout of the ``gds`` target (the flow's ``6_final.odb`` and the merged GDS),
and ends with the view check. On four threads it takes five to seven minutes.
``make release-views`` then copies the abstract and the six timing models
(``func`` and ``shift`` at slow, typical and fast) into ``views/``, where those
of route-12 are committed. Sign-off compares those with the ones just built.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use at the top
   * - ``mysore_vlpi.gds``
     - merged layout, with the cells' and the SRAMs' own GDS
     - chip assembly, DRC and LVS
   * - ``mysore_vlpi.lef``
     - abstract
     - placement and routing
   * - ``mysore_vlpi.v``
     - routed netlist without taps, fillers and decaps
     - flat timing with the SPEF, simulation and equivalence
   * - ``mysore_vlpi_physical.v``
     - routed netlist with every instance and the supply connections
     - LVS
   * - ``mysore_vlpi_<corner>.spef``
     - extracted wires of the routed layout
     - flat timing (``read_spef -path``)
   * - ``mysore_vlpi_<mode>_<corner>.lib``
     - timing model of the block as one cell
     - timing with the block as a macro
   * - ``mysore_vlpi_<mode>_<corner>.sdc``
     - the block's constraints for one mode and corner
     - the block's own timing, and its port budgets
   * - ``mysore_vlpi_scan_chains.csv``
     - ports, clock, length and flops in shift order of each chain
     - pattern generation and test

Modes are ``func`` and ``shift``. Corners are ``slow`` (SS, 0.63 V, 100 C),
``typical`` (TT, 0.70 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C). The SRAMs have
a typical view only, which goes into every corner with the doubled derate of
the constraints. ASAP7 has one set of extraction rules, so the three SPEF
files hold the same wires.

Abstract
~~~~~~~~

The abstract is written from the routed database by script, not by the
router's own abstract writer.

- Every signal pin has its shape on its edge and layer as the floorplan
  placed it.
- ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) are pins whose ports
  are the block's M8 and M9 straps, so the top connects to them directly.
- M1 to M7 are obstructed over the outline except the keep-out, which stays
  open. The keep-out's box is read from the database's placement blockage and
  must equal its routing blockages.
- On M8 and M9 the space between the straps is obstructed, except over the
  keep-out.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints find each clock's mean arrival through the sign-off
command's SDC procedures. The hand-off files need no such procedure. There is
one file for each mode and corner, because the arrivals differ by corner, and
each holds the numbers of its corner as plain ``set`` lines ahead of the port
budgets. An integrator reads one file into a session with that corner alone.

The committed constraints count an input's latest arrival from a reference
register's late clock arrival and its earliest from the early one, and an
output's setup check from the early arrival and its hold check from the late
one. The files do the same with the late and early means. The reference register also gives the
output paths credit for the clock path they share with it, which a number
cannot give, so the files' output slack is up to about 10 ps lower than
sign-off's.

In shift mode the constraints hold ``scan_en`` at 1, and with it the test
enable (SE) of all 1,210 clock gates. OpenSTA then passes no rising edge
through the kit's ICG cell. The condition of the cell's falling-only arc from
CLK to GCLK becomes true, and OpenSTA then disables the cell's unconditional
arc, the only one with a rising edge. The registers behind the gates are left
without a clock. Sign-off and the router's timer both time them. Each shift
file therefore follows the case analysis with a ``set_logic_dc`` on the gates'
SE pins, found by cell type:

.. code-block:: tcl

   set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input && name == SE"]

The gates still pass the clock, as they do with SE at 1, and no other pin
changes value. On route-12 at the slow corner, a plain session with this
line gave the same endpoints and the same slack, to the hundredth of a ps, as
one without it that read a copy of the cell library with the gate's falling
arc made unconditional. OpenSTA warns once for each gate (Warning 1521) that
the propagated 1 differs from the X on the pin. These 1,210 warnings are
expected.

An integrator reads the shift file as it is, with the kit's stock Liberty, and
needs no copy of the cell library. A top that times this block flat in shift
mode must set the same ``set_logic_dc`` on the block's gates, with
``get_cells -hierarchical``, and on any gates of its own whose test enable it
holds at 1. Otherwise its flat timing leaves the same registers untimed. The
block's timing models hold no clock gate and need nothing.

.. list-table:: Timed endpoints, make handoff on route-12 (setup / hold)
   :header-rows: 1

   * - Mode, corner
     - Committed constraints
     - Standalone file
     - Release 1.0 shift file
   * - ``func``, slow
     - 29,028 / 28,975
     - 29,028 / 28,975
     - 
   * - ``func``, fast
     - 29,028 / 28,975
     - 29,028 / 28,975
     - 
   * - ``shift``, slow
     - 29,038 / 28,991
     - 29,038 / 28,991
     - 7,633 / 7,616
   * - ``shift``, fast
     - 29,038 / 28,991
     - 29,038 / 28,991
     - 7,633 / 7,616

Timing models
~~~~~~~~~~~~~

- Each model is written in a session with only its corner's Liberty loaded.
  A fast model written with the slow corner loaded beside it took the slow
  corner's minimum period.
- The models are written from the standalone constraints without their
  ``set_driving_cell`` line, since the top's own drivers take its place. On
  route-09 a slow model written with that line kept had the same arcs within
  0.6 ps.
- The constraints' derates are counted in the setup and hold arcs and not in
  the clock-to-output arcs, which the top derates itself.
- Each model's first line names its generator in place of the tool's own.

View check
~~~~~~~~~~

``scripts/check_views.py`` takes the ports of the synthesized netlist as the
reference and requires the following of each mode's views:

- The netlist, every model and the abstract have exactly those ports, in the
  same directions, and ``clk`` and ``clk_ring`` are clock pins of every model.
- Each pin of the abstract lies on its edge and layers, ``VDD`` and ``VSS`` have
  straps on M8 and M9, M1 to M7 are obstructed everywhere but the keep-out,
  and no M8 or M9 obstruction covers a strap.
- From slow to typical to fast, the clock-to-output of every output timed from
  ``clk`` and the minimum period of both clocks become shorter.
- Every setup, hold and clock-to-output arc of each model is within 1% or 1 ps
  of the flat timing measured in the session that wrote it, at zero input and
  clock slew and 10 fF. The three reset inputs are left out, because their
  paths are bounded by ``set_max_delay`` from the pin, which the model does
  not carry.
- In release 3.4 the shift-mode setup arcs of ``its_evt_valid``,
  ``its_evt_data[13]`` and ``its_evt_data[47]`` may lie up to 10 ps above the
  flat timing, never below it (section Release 3.4). Before release 3.4's
  views pass, a slow shift model with the setup of ``its_evt_valid`` moved
  5 ps further out must fail.
- The worst setup and hold slack, over all paths and over the port paths, of
  each standalone file read with the routed netlist and the corner's SPEF in
  a plain OpenSTA session, is within 2% of the clock period of the flow's
  sign-off slack. That slack is taken from the committed constraints in a
  session with the same corner alone. A share of the slack itself would mean
  nothing for hold, which closes within a few ps.
- The same plain session times exactly as many endpoints, for setup and for
  hold, as the committed constraints do in the flow's session. An endpoint is
  timed when its slack is finite. Endpoints on cell outputs are not counted,
  because the router's timer also times the unloaded CON outputs of three
  full adders, which OpenSTA does not.

Before it passes the views, the check must fail on eight inputs written at
run time: an abstract without ``rd_virq_valid``, one with that pin moved off
the east edge, one without supply pins, one with an M3 obstruction over the
keep-out, the slow and fast models in swapped order, a fast model written with
the slow corner loaded too, a slow model whose clock-to-output of
``rd_virq_valid`` is 3% longer than flat, and the slow shift file written as
release 1.0 wrote it, without the ``set_logic_dc`` line. The last must end in
a line that names the missing endpoints:

.. code-block:: text

   MISS endpoints shift slow: setup times 7633 endpoints with the standalone constraints and 29038 with the committed ones (21405 fewer)

.. list-table:: Model arcs against flat timing, make handoff on route-12
   :header-rows: 1

   * - Mode
     - Arcs at each corner
     - Largest difference, slow / typical / fast
   * - ``func``
     - 3,568
     - -0.49 / -0.35 / -0.28 ps
   * - ``shift``
     - 3,632
     - -0.70 / -0.35 / -0.28 ps

.. list-table:: Standalone constraints against sign-off slack, make handoff on route-12
   :header-rows: 1

   * - Mode, corner
     - Check
     - Committed
     - Standalone
   * - ``func``, slow
     - setup, all paths / outputs
     - +279.4 / +316.5 ps
     - +279.9 / +307.3 ps
   * - ``func``, fast
     - hold, all paths / outputs
     - +6.4 / +26.0 ps
     - +6.3 / +20.1 ps
   * - ``shift``, slow
     - setup, all paths / outputs
     - +856.1 / +5,212.3 ps
     - +859.1 / +5,202.6 ps
   * - ``shift``, fast
     - hold, all paths / outputs
     - +6.4 / +26.0 ps
     - +6.3 / +20.1 ps

The committed slacks are the flow's own. Sign-off itself gave +286.7 ps of
setup and +6.28 ps of hold in run signoff-05. The release 1.0 shift files,
which left the registers behind clock gates untimed, read +8.5 / +41.2 ps of
hold at fast and +29.2 / +92.0 ps at slow, up to 28 ps above the committed
figures. With every endpoint timed, the shift slacks lie within 10 ps of the
committed ones, as those of ``func`` do.

Release 1.1
-----------

Release 1.1 is the layout of release 1.0 with the ``BIST_FAIL`` register put
in by an ECO (design specification, Release 1.1). For the top:

- Outline, pins, pin order, keep-out and supply straps are those of release
  1.0, and so is the abstract: sign-off holds release 1.1's abstract equal to
  ``views/mysore_vlpi.lef``. The block can be swapped in place.
- The timing models are new and sit in ``views/release-1.1/``. ``make
  eco-handoff`` writes every view of release 1.1 into ``build/eco/handoff/``,
  with the same names and the same view check as ``make handoff``.
- Chain 1 is 41 flops longer (1,904 flops), with the new flops at its
  ``scan_out`` end; the other chains are unchanged. The chain file of release
  1.1 lists them.
- ``BIST_FAIL`` (0x0C) reads the first failing compare of the last march
  (interface specification, Memory BIST).
- Sign-off of release 1.1 (run signoff-06) gave +264.0 ps of setup at SS and
  +4.8 ps of hold at FF, both in the block's own timing, and 33.8 mW over the
  workload window at TT. The clock arrives at the port registers within
  13.3 ps of its mean of 221.6 ps at SS. The drop is 0.61% on VDD and 0.59%
  on VSS from the same fourteen bumps.

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with 45,713 logic and hold cells
swapped to a higher threshold voltage (design specification, Release 1.2).
For the top:

- Outline, pins, pin order, placement, every wire and via, the clock tree,
  the flops and the cells between the ports and their registers are those of
  release 1.1. The abstract is release 1.0's, and the block can be swapped in
  place. Only the implant layers of the swapped cells differ in the GDS.
- The timing models sit in ``views/release-1.2/``. ``make vt-compare-models``
  compares them with release 1.1's arc by arc. In functional mode no port arc
  moves by more than 2.8 ps (the west inputs' setup arcs at SS grow by up to
  2.8 ps, some east outputs get up to 2.5 ps faster), and the minimum period
  grows from 1,019 to 1,187 ps at SS, the period less the guard band. In shift
  mode the ``scan_in`` setup arcs grow by up to 65 ps at SS, since the test
  ports are left out of the kept port cones, against 4.5 ns of budget.
- Scan chains, ``BIST_FAIL`` and every register are as in release 1.1.
- Leakage falls on the standard cells only. The SRAMs' 1.418 mW stays, and
  the specification's table gives the figures by class at TT, SS and FF.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade: release 1.1's function, laid out anew and
signed off at 1.0 ns at SS (design specification, Release 2.0). It takes
release 1.0's place in the quadrant. For the top:

- Outline, pin sides, pin positions, layers and the keep-out are release
  1.0's, and sign-off holds the grade's abstract equal to
  ``views/mysore_vlpi.lef``, so the block can be swapped in place. The cells,
  wires, clock tree and scan chains are new, so the GDS, netlists, SPEF and
  the scan chain file are the grade's own (``make 1g-handoff``).
- The core clock ``clk`` runs at 1.0 ns in ``func``; ``clk_ring`` stays at
  10 ns, and ``shift`` at 10 ns on both. Crossings and the asynchronous reset
  inputs are bounded at 1.0 ns.
- The port budgets are unchanged: west 450 ps, east 680 ps and south 560 ps
  outside, ring, scan and test 4.5 ns, all from the mean arrival of the
  block's clock at its registers. The top keeps the same wire budget across
  the quadrant as for release 1.0.
- The timing models sit in ``views/release-2.0/``, six as before. Their
  clock-to-output and setup arcs are the grade's, and the top must time them
  at 1.0 ns.
- SRAM power when active is 1.875, 3.125 and 1.25 mW for each 256x64,
  256x128 and 256x34 macro at 1 GHz, 25.0 mW for the eleven. The block's
  workload power and its static drop are in the README's table.
- Throughput and latency keep their figures in cycles, so the grade delivers
  a quarter more events per second.
- ``BIST_FAIL`` reads as in release 1.1. Its record now sits behind a clock
  gate whose test enable is ``scan_en``, like every other gate.

Release 3.0
-----------

Release 3.0 is release 2.0 in a smaller outline: the same function, the same
1.0 ns clock in ``func`` and the same port budgets, laid out anew in a 3:2
die of 214.164 x 144.72 um (30,994 um2) for the quadrant's slot of at most
214.2 x 144.8 um (design specification, Release 3.0). It is not a drop-in
part for release 1.0 or 2.0. For the top:

- Outline and abstract: ``views/release-3.0/mysore_vlpi.lef``, with its own
  size, pin positions and supply straps. The timing models sit beside it, six
  as before.
- Pins keep their edges, layers and order along each edge (``its_`` west,
  ``rd_`` east, ``axi_`` south, ring, scan and test north), at new positions.
  The floorplan check compares the order on each edge with release 1.0's
  abstract.
- Bump sites: twelve over the die, in columns at 25, 75, 125 and 175 um and
  rows at 25, 75 and 125 um from the southwest corner, six for each rail (VDD
  where the indices add to an even number). Every one of them feeds the block,
  and sign-off's drop analysis takes its sources from them
  (``signoff/mysore_vlpi_compact.power.toml``).

.. list-table:: Bump sites of release 3.0 (centres from the die's southwest corner)
   :header-rows: 1

   * - Row
     - x = 25 um
     - x = 75 um
     - x = 125 um
     - x = 175 um
   * - y = 125 um
     - VDD
     - VSS
     - VDD
     - VSS
   * - y = 75 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - y = 25 um
     - VDD
     - VSS
     - VDD
     - VSS

At release 2.0's 41.0 mW each rail carries about 58.6 mA, or about 9.8 mA
a site on average; the drop at each site on the placed grid is in the
release 3.0 run records.

- Keep-out: the northeast 25 x 25 um corner holds no cell and no shape of the
  block on any layer, M1 to M9. The block's M8 and M9 straps stop at its west
  and south edges. No bump of the block lies over the keep-out (the pad at
  (175, 125) ends 6 um west of it), so the quadrant must feed the monitor from
  a bump outside the block, brought in through the keep-out's north or east
  side. It may enter on any layer without crossing the block. The nearest
  site of the quadrant's grid is the one east of the die at (225, 125) in the
  block's coordinates, whose pad spans x = 217 to 233 um, 3 um east of the
  keep-out's east side. It is the site that reached over the keep-out and
  fed the monitor in releases 1.0 to 2.0.
- Placement in the slot: the die is 0.036 um narrower and 0.08 um lower than
  the slot. The bump sites are referred to the die's southwest corner, so the
  die must sit with that corner on the slot's southwest corner for the sites
  to fall on the quadrant's 50 um bump grid.
- Scan chains, ``BIST_FAIL``, resets, clocks and crossings are as in release
  2.0. The netlist is release 2.0's synthesis result, with its own scan
  stitch, clock tree and repair.

Release 3.1
-----------

Release 3.1 is release 3.0 with 57 groups of spare cells in its base layers,
so that a late change of function can be made in metal and vias alone
(design specification, Release 3.1). It replaces release 3.0 in place:

- The outline, pins, bump sites, grid, keep-out and abstract are release
  3.0's. The abstract is ``views/release-3.0/mysore_vlpi.lef``, and the flow
  checks that the one built from release 3.1 equals it byte for byte.
- The timing models are new (``views/release-3.1/``, six as before), because
  placement, the tree and repair ran again around the fixed groups.
- The function, the netlist from synthesis, the scan chains' ports, clocks,
  resets and crossings are release 3.0's. The 57 spare flops are not on any
  chain.
- The spares add 855 cells, 98.9 um2 and about 0.9 uW of leakage at TT. They
  are a departure from the requirements, which ask that every cell serve the
  function.

A metal-only change starts from the spare list,
``views/release-3.1/mysore_vlpi_spares.csv``. Each row gives an instance, its
cell, its place and orientation, its group and the group's two tie nets, so
that a script can find the nearest group to a net by query. A group holds two
inverters, a buffer, two NAND2, two NOR2, a NAND3, a NOR3, an AOI22, an
OAI22, an XNOR2, a scan flop and two ties, LVT, within 20 um of every logic
cell. The specification gives the rules for using them (ties, a used flop's
clock, chain, scan enable and reset), and the dry run of a metal-only change
in the verification notes gives the method and its script. A change keeps
the abstract, so the top sees only new timing models and, where the change
asks for it, new constraints.

Release 3.2
-----------

Release 3.2 is release 3.1 with six faults of the function mended (design
specification, Release 3.2). It replaces release 3.1 in place:

- The outline, pins, bump sites, grid, keep-out and abstract are release
  3.0's, as for release 3.1, and the flow checks the built abstract against
  ``views/release-3.0/mysore_vlpi.lef`` byte for byte.
- The timing models and the spare list are new (``views/release-3.2/``),
  since the netlist changed. The 57 spare groups stand on release 3.1's grid.
- ``its_evt_ready`` and ``its_cmd_ready`` are low at the second ``clk`` edge
  after ``rst_n`` falls. A transfer at the first edge is still dropped by the
  reset, so the ITS stops sending when it asserts ``rst_n``.
- INV_VPE of a vPE whose pending page the block holds reads the vPE entry
  from memory before it is answered, so it takes one AXI read more.
- A RECOUNT of a non-resident vPE waits for the doorbells already rung, as
  SCHEDULE does, so a stalled ``rd_db`` port delays its response too.
- Releases 1.0 to 3.1 carry the six faults (known weaknesses), and a part
  built from them should be replaced by release 3.2.

Release 3.3
-----------

Release 3.3 is release 3.2 with resident clears to words that hold pending
bits at one a cycle (design specification, Release 3.3). It replaces release
3.2 in place:

- The outline, pins, bump sites, grid, keep-out and abstract are release
  3.0's, and the flow checks the built abstract against
  ``views/release-3.0/mysore_vlpi.lef`` byte for byte.
- The timing models and the spare list are new (``views/release-3.3/``),
  since the netlist changed. The 57 spare groups stand on release 3.1's grid.
- The ports, their timing budgets and the order of events are unchanged.
  Only the rate of resident clears to words with pending bits changes, and a
  non-resident stream to one bank can queue more operations than before,
  which lengthens the wait of an event behind it but not the bank's rate.
- Releases 1.0 to 3.2 run a stream of such clears to one pending bank at
  0.56 events a cycle (known weaknesses), and a part that relies on the
  resident rate should take release 3.3.

Release 3.4
-----------

Release 3.4 is release 3.3 with the pending banks served apart (design
specification, Release 3.4). It replaces release 3.3 in place:

- The outline, pins, bump sites, grid, keep-out and abstract are release
  3.0's, and the flow checks the built abstract against
  ``views/release-3.0/mysore_vlpi.lef`` byte for byte.
- The timing models and the spare list are new (``views/release-3.4/``),
  since the netlist changed. The 57 spare groups stand on release 3.1's grid.
- In the shift-mode models the setup arcs of ``its_evt_valid``,
  ``its_evt_data[13]`` and ``its_evt_data[47]`` are 5.0 to 8.7 ps later than
  the block's own timing, which makes them pessimistic. The functional-mode
  models hold every arc within the view check's 1 ps or 1%.
- The ports, their timing budgets and the order of events of one vPE are
  unchanged. Events now run at one a cycle with the pending banks in any
  order, and read-modify-writes of different banks complete out of their
  arrival order, which no port shows.
- Doorbell checks still take bank cycles only when no event needs them, so
  during a long non-resident stream the doorbells wait for the stream to end
  and each answers more sets.
- Releases 1.0 to 3.3 run events with the banks in random order at about 0.8
  a cycle (known weaknesses), and a part that relies on the resident rate
  should take release 3.4. Two streams miss the rates in release 3.4 too,
  which the interface notes (section Latency) give with their figures.
  Sign-off's resident figure takes one of them, resident clears to random
  words of one pending bank, so release 3.4's sign-off stands open on that
  goal and the release is not signed off.

Typical-only SRAM views
-----------------------

The SRAMs have typical views only. Every figure that involves them is an
estimate: timing through the SRAMs at the slow and fast corners (taken at
typical with a doubled derate), the power of run signoff-05 (21.7 mW of it in the
SRAMs), the static drop and the IR map, and those arcs of the models whose
paths pass through an SRAM.
