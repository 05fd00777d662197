Mysore-VLPI integration notes
=============================

Mysore-VLPI is a flat hard block. The die holds four copies, one per I/O
quadrant, each placed with its west edge toward the ITS translation stage,
its east edge toward the redistributor fabric and its south edge toward the
mesh stop. The port behaviour is stated in the interface specification
(Mysore-VLPI interface), and the structure in the design specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 234.036 um by 159.84 um (run place-03)
   * - core
     - 231.876 um by 155.52 um
   * - keep-out
     - 25 um by 25 um in the northeast corner; no cells and no wiring on
       M1 to M7, M8 and M9 may cross it
   * - signal layers
     - M1 to M7; M8 and M9 carry power only
   * - west pins
     - ``its_*``, ``clk``, ``rst_n``, ``rst_por_n`` on M4 and M6
   * - east pins
     - ``rd_*`` on M4 and M6
   * - south pins
     - ``axi_*`` on M5 and M7
   * - north pins
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``scan_*``, ``test_mode``
       on M5 and M7

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, in both
modes. Every input is taken as driven by ``BUFx2_ASAP7_75t_L`` and every
output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``its_*``
     - ``clk``
     - 450 ps
   * - ``rd_*``
     - ``clk``
     - 680 ps
   * - ``axi_*``
     - ``clk``
     - 560 ps
   * - ``ring_*``, ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - 4.5 ns
   * - ``scan_*``, ``test_mode``
     - ``clk``
     - 4.5 ns

Clocks and resets
-----------------

- ``clk`` is 1.25 ns and ``clk_ring`` 10 ns, asynchronous to each other.
- ``rst_por_n`` must be low from power-up together with ``rst_n``, with
  ``clk`` running for at least four cycles, and must not rise before
  ``rst_n``. It is never asserted again on its own. It resets the AXI master
  without a drain, because the drain state is random at power-up.
- ``rst_n`` alone resets the core after the AXI master has drained, so the
  mesh stop may stay out of reset.
- ``rst_ring_n`` resets the ring side alone. ``clk_ring`` must run while it
  is low.
- The three reset inputs are bounded to one core period from the pin to the
  synchronizer and have no hold relation to either clock.

Test
----

- ``shift`` mode holds ``scan_en`` and ``test_mode`` high and runs both
  clocks at 10 ns. Chains 0 to 6 are on ``clk`` and chain 7 on
  ``clk_ring``. Chains invert, because ASAP7 scan flops have only QN.
- Every ``scan_in`` and ``scan_out`` passes an AND gate with ``scan_en``
  inside the block, so in functional mode ``scan_in`` is not read and
  ``scan_out`` is low. The functional constraints need no exception on
  them.
- Memory BIST is started and read back over the register ring
  (``BIST_CTRL`` and ``BIST_STATUS``).

Power
-----

The block's grid is fed from the chip's bump array: a checkerboard of VDD and
VSS bumps on a 50 um pitch, the first site 25 um in from the southwest die
corner. On this die seven VDD and seven VSS bumps serve the block. The site
at (225 um, 125 um) lies over the keep-out's monitor and is not used. M8 and
M9 straps under every pad are of the pad's own rail.

In run signoff-04 the block drew 34.5 mW at the typical corner over the
workload's storm (the 4.2 us window that the workload run marks),
of which 21.8 mW in the SRAMs at their stated power when active, 5.6 mW in
the clock and 1.6 mW of leakage. The worst static drop at that power was
6.84 mV on VDD (0.98%) and 6.04 mV on VSS (0.86%), against 2.4%, which is 3%
at 1.25 times the power. ``doc/ir_map.png`` shows the drop over the die for
each rail, with the bump feed points, and ``make ir-map`` draws it again from
a sign-off run. Both figures are estimates, since the SRAMs have typical
views only and glitch power is left out.

.. image:: ir_map.png

Hand-off views
--------------

We hand the block over as the views below. ``make handoff`` writes them into
``build/handoff/`` from the finished layout of the ``gds`` target (the flow's
``6_final.odb`` and the merged GDS). On two threads it took three to three
and a half minutes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use at the top
   * - ``mysore_vlpi.gds``
     - merged layout, with the cells' and the SRAMs' own GDS
     - chip assembly, DRC and LVS
   * - ``mysore_vlpi.lef``
     - abstract with every port, ``VDD`` and ``VSS`` on their M9 straps,
       and M1 to M9 obstructed over the whole outline
     - placement and routing
   * - ``mysore_vlpi.v``
     - routed netlist without taps, fillers and decaps
     - flat timing with the SPEF, simulation and equivalence
   * - ``mysore_vlpi_<corner>.spef``
     - extracted wires of the routed layout
     - flat timing (``read_spef -path``)
   * - ``mysore_vlpi_<corner>.lib``
     - timing model of the block as one cell, functional mode
     - timing with the block as a macro
   * - ``mysore_vlpi_func.sdc``, ``mysore_vlpi_shift.sdc``
     - the block's constraints by mode
     - the block's own timing and its port budgets

Taps, fillers and decaps have no logic pins, so the netlist leaves them out
and the GDS carries them.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply
     - Temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typical``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

The SRAMs have a typical view only, which goes into every corner with the
doubled derate of the constraints. ASAP7 has one set of extraction rules, so
the three SPEF files hold the same wires. They differ only in about 200
coupling capacitances out of 3.7 million lines.

How the views are built
~~~~~~~~~~~~~~~~~~~~~~~

- Each timing model is written in a session of its own, with only its
  corner's Liberty loaded. We wrote a fast model with the slow corner loaded
  beside it, and it took the slow corner's minimum period (1003.7 ps for
  632.4 ps on ``clk``, route-04).
- In each session the wires are extracted with the platform's rules, written
  as SPEF and read back, so that the model and the SPEF agree.
- The models are written from the functional constraints without their
  ``set_driving_cell`` line. The model would otherwise count the buffer's
  delay into every arc from the clock ports.
- The constraints' derates are counted in the models' setup and hold checks
  and minimum periods, and not in the clock-to-output arcs. At slow, the setup
  of ``its_evt_valid`` is 244.3 ps with them and 221.3 ps without, and the
  clock-to-output of ``rd_virq_valid`` is 440.9 ps either way (route-04).
- Only the functional mode has a model. Shift mode is timed flat, from the
  netlist, the SPEF and ``mysore_vlpi_shift.sdc``.
- Each SDC file stands alone for the routed block. The common constraints are
  copied in, the clocks are propagated and ``clock_tree_built`` is set, so the
  port budgets count from the tree's mean arrival. The files still source
  the sign-off command's SDC procedures that find that arrival, so they must
  be read where that command is installed.

Figures of the route-09 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the view check of ``make handoff`` in run signoff-04. The
clock-to-output is taken at the least input slew and load.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``rd_virq_valid`` clock-to-output
     - ``clk`` minimum period
     - ``clk_ring`` minimum period
   * - ``slow``
     - 389.1 ps
     - 925.5 ps
     - 650.6 ps
   * - ``typical``
     - 289.4 ps
     - 677.0 ps
     - 462.8 ps
   * - ``fast``
     - 234.6 ps
     - 624.6 ps
     - 360.0 ps

On the route-04 layout, read with the routed layout and the slow and fast
SPEF, the two SDC files gave the same slack as the flow's routed timing
(+221.4 ps of setup at slow and +4.3 ps of hold at fast in functional mode,
+862.5 ps and +5.6 ps in shift mode). That comparison was not repeated on
route-09.

View check
~~~~~~~~~~

The target ends with ``scripts/check_views.py``. It takes the ports of the
synthesized netlist as the reference and requires the following:

- The netlist, every Liberty view and the abstract have exactly those ports,
  in the same directions.
- ``clk`` and ``clk_ring`` are clock pins in every model.
- Each pin of the abstract lies on its edge and layers, as in the floorplan
  check, and ``VDD`` and ``VSS`` are present.
- From slow to typical to fast, the clock-to-output of every output timed from
  ``clk`` and the minimum period of both clocks become shorter.

Before it passes the views, the check must fail on three inputs written at run
time. These are the abstract without ``rd_virq_valid``, the slow and fast
models given in swapped order, and a fast model written with the slow corner
loaded too.
