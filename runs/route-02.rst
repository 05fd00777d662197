route-02: trunks with double spacing, repair on extracted wires
===============================================================

The trunk rule of route-01 was cut to double spacing on M5 and M6, which the
router keeps: DRT-9973 no longer appears, and no rule wire is written as
taper. Global route again ended without overflow, and detailed route again
left the three M4 spacing violations at the SRAM pins of route-01.

The stage timing script now passes the extracted wires to the timer. On
them, and before any further repair, hold came out at +2.4 ps, under the
5 ps margin of the earlier stages. The repair found 8 endpoints short and
inserted 1,870 hold buffers, after which hold read +8.99 ps and setup +210.2
ps. The router's lines are kept with the tools (``tools/logs/route-02.txt``).

The worst hold paths end at the SRAM data inputs, whose Liberty asks for
50 ps of hold. The flow therefore repairs once more after detailed route, on
extracted wires, and routes the changes in the same step. The 1,870 buffers
for 8 endpoints were far more than the misses need, and route-03 limits the
padding to the endpoints that miss.

.. list-table::
   :header-rows: 1

   * - Figure, routed, extracted
     - Target
     - route-02
   * - setup WNS, slow
     -
     - +202.8 ps
   * - hold, fast / slow
     - 0 or better
     - +9.0 / +15.0 ps
   * - insertion delay, slow
     - at most 300 ps
     - 330.0 ps
   * - register skew, slow / fast
     -
     - 40.4 / 28.9 ps
   * - port registers from the mean arrival, slow
     - within 62.5 ps
     - 15.0 ps
   * - router violations
     - 0
     - 3
   * - cells, without fill and taps
     -
     - 75,129
   * - cell area
     -
     - 11,381.5 um2
