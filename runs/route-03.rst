route-03: SLVT clock tree, hold cells only where hold misses
============================================================

With LVT buffers the routed tree of route-02 had 330 ps of insertion delay at
the slow corner, 30 ps over the target. The tree and the SRAM clock buffers
now use ``BUFx12_ASAP7_75t_SL``. The tree builder's own figures for ``clk``:

.. code-block:: text

   LVT:  Latency 278.1 - 304.6 ps, skew 26.5 ps, largest slew at a register 32.3 ps
   SLVT: Latency 254.9 - 284.2 ps, skew 29.2 ps, largest slew at a register 39.5 ps

The first run with this tree (route-03) came to +5.0 ps of hold on extracted
wires, 0.007 ps short of the margin, and the repair after detailed route
still added 2,171 hold buffers. Limited to the ends that miss, the repair of
the same layout (route-04) added one buffer for the one end found short of
the margin (+4.993 ps). The router's lines are kept with the tools
(``tools/logs/route-03.txt``).

Both runs routed with the same three M4 spacing violations at the SRAM pins
as route-01, and global route again ended without overflow. The make target
``gds`` streamed route-04 to ``build/flow/route/mysore_vlpi.gds``. The
SRAMs are empty cells in it, since the kit has only their LEF views.

.. list-table::
   :header-rows: 1

   * - Figure, routed, extracted
     - Target
     - route-02 (LVT tree)
     - route-04 (SLVT tree)
   * - setup WNS, func, slow
     -
     - +202.8 ps
     - +221.4 ps
   * - hold, func, fast / slow
     - 0 or better
     - +9.0 / +15.0 ps
     - +4.3 / +19.5 ps
   * - hold, shift, fast
     - 0 or better
     - +9.0 ps
     - +5.6 ps
   * - insertion delay, slow
     - at most 300 ps
     - 330.0 ps
     - 301.7 ps
   * - register skew, slow / fast
     -
     - 40.4 / 28.9 ps
     - 36.6 / 27.7 ps
   * - port registers from the mean arrival, slow
     - within 62.5 ps
     - 15.0 ps
     - 14.9 ps
   * - clock slew at a register, worst corner
     - at most 60 ps (typical)
     -
     - 40.2 ps
   * - router violations
     - 0
     - 3
     - 3
   * - cells, without fill and taps
     -
     - 75,129
     - 71,503
   * - cell area
     -
     - 11,381.5 um2
     - 11,136.3 um2
   * - utilization of the core, SRAMs included
     -
     - 59.9%
     - 59.2%

From placement to GDS, route-04 took 2 min 46 s on 8 threads, with a peak
of 1.9 GB in detailed route: 37 s for the tree and its repair, 25 s for
global route, 59 s for detailed route and the repair on extracted wires, and
26 s for the GDS merge.

A sign-off run of slack, electrical and clocks on the routed DEF of route-04
passed all three in 36 minutes on four jobs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 953 s
   PASS  slack        42 of 42 items passed, 957 s
         note: paths that touch fakeram7_256x34, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only

   PASS  clocks       16 of 16 items passed, 2156 s

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-04
   * - setup slack, func, SS / TT / FF
     - +229.0 / +310.1 / +337.3 ps
   * - hold slack, func, SS / TT / FF
     - +19.2 / +10.3 / +5.2 ps
   * - hold slack, shift, FF
     - +5.2 ps
   * - mean clock arrival of clk, SS
     - 256.5 ps
   * - clock skew
     - 36.2 ps
   * - port registers from the mean arrival
     - 14.3 ps
   * - clock slew at a register, TT
     - 30.3 ps

Sign-off's clock latency is the mean arrival, while the insertion delay of
``scripts/clock_report.tcl`` is the latest late arrival, 301.7 ps. The typical
corner's slew of 30.3 ps meets the limit of 60 ps.

The gate after global route was seen to stop the stage once, with its setup
limit raised to +500 ps on the tree of this run:

.. code-block:: text

   Error: global route: timing not near enough to route: setup 99.98291015625 ps at slow

Still open:

- The insertion delay, as the latest arrival, is 1.7 ps over its target.
- Hold at the fast corner has 5.2 ps to spare at sign-off, which is thin.
- The tree is rooted at the ``clk`` port on the west edge, not at the centre
  of the south band.
- The three router violations at the SRAM pins.
- The routed netlist has not been through the equivalence check, and the
  repairs rebuilt some cones of logic.
