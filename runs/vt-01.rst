vt-01 to vt-03: the threshold-voltage swap on release 1.1
=========================================================

The swap stage (``make vt``) takes release 1.1's routed database, which make
rebuilds from the frozen RTL, patches and scripts, and swaps cells to a higher
threshold voltage where their paths have room (design specification, Release
1.2). Three runs led to the released rules. Each started from the same
database and timed with the flow's own timer on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells that may be swapped
     - Swapped
     - Flow setup at SS / hold
     - Leakage at TT
     - Outcome
   * - vt-01
     - 61,392: logic, flops and hold cells, port cones included
     - 61,233
     - +62.7 / +8.5 ps
     - 1.503 mW (sign-off)
     - 185 pins over the 320 ps slew limit at sign-off (review case VT2)
   * - vt-02
     - 56,974: port cones kept, slew ceiling, hold at both corners
     - 56,733
     - +62.7 / +6.9 ps
     - 1.511 mW (leakage script)
     - the flops' lighter clock pins moved the port budgets' reference
       (VT10); the check after both steps stopped on a script fault
   * - vt-03
     - 45,866: flops kept as well
     - 45,713
     - +62.5 / +5.0 ps
     - 1.539 mW (leakage script and sign-off)
     - kept

Release 1.1 reads 1.585 mW at TT (run signoff-06), so even vt-01, which took
every flop and every cell at the ports, stayed at 95% of it. The goal of half
(0.792 mW) is below the SRAMs' own 1.418 mW.

vt-01: the first rules
----------------------

With only setup and hold in the per-swap check, the swap took 61,233 cells.
A sign-off run of its logic and timing (run vt-logic-1) passed the frozen
layout, equivalence and slack, with +70.0 ps of setup and +8.5 ps of hold,
and failed electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 541 s
           fail slew/func/SS: 185 pins over; worst eco__077854_/C2 0.3767 ns (at most 0.32), ...

An RVT driver with a long net behind it gives a slower edge at its loads. The
review of the plan (cases VT1 to VT9) found the same, and also that swapping
the port registers and the logic at the ports changes the port arcs of the
hand-off timing models. The stage now undoes a swap that takes a pin it
drives above 300 ps where it was lower, keeps the port cones (5,542 cells),
and reads hold at both corners.

vt-02: flops move the port budgets
----------------------------------

vt-02 swapped 56,733 cells, 11,029 of them flops. Its check after both steps
stopped on a fault of the script (a path's pins are read from its points).
Timing its database afresh to find the remaining misses, with the constraints
read before the wires as the ECO does, gave 2.9 ps of hold at FF at
``its_evt_data[36]``, an input whose path to its register had not changed:

.. code-block:: text

                 0.0    0.0   clock clk (rise edge)
               127.3  127.3   clock network delay (propagated)
                 0.0  127.3 v input external delay
   ...
                        2.9   slack (MET)

The same timing of release 1.1's database put the input's edge at an SRAM's
clock pin:

.. code-block:: text

    14.5  152.7 ^ u_cfg.u_cfg_bank2.u_macro/clk (fakeram_256x128)
     0.0  152.7 v input external delay

The port budgets refer to the register clock pin whose arrival lies nearest
the mean at every corner. An RVT flop's clock pin is 3% lighter, so leaves of
swapped flops arrive a little earlier, and another pin became the reference,
25 ps earlier at FF. The swap now keeps every flop (review case VT10), which
leaves every clock pin load, arrival and port budget as in release 1.1, and
reads the wires before the constraints, as sign-off does.

vt-03: the kept rules
---------------------

.. code-block:: text

   swappable: 45866 cells (logic and hold cells outside the port cones)
   start: setup 230.9 ps at slow, hold 5.0 ps, 71 ends under the 10 ps hold floor, 0 slew misses
   SL to L: 263 of 268 cells swapped; undone at the guard band 0, at the hold floor 0, at the slew limit 5
   L to R: 45756 of 45861 cells swapped; undone at the guard band 82, at the hold floor 0, at the slew limit 23
   check round 1: 0 setup, 68 hold and 0 slew misses, 82 swaps undone
   end: setup 62.5 ps at slow, hold 5.0 ps, 0 slew misses

The check after both steps found 68 ends whose hold fell under the floor and
their own start slack, through the lighter input pins of swapped loads, and
undid 82 swaps. Setup at SS by endpoint, before and after:

.. list-table::
   :header-rows: 1

   * - Setup slack
     - before
     - after
   * - 62.5 to 100 ps
     - 0
     - 98
   * - 100 to 200 ps
     - 0
     - 1,228
   * - 200 to 300 ps
     - 13
     - 2,552
   * - 300 to 500 ps
     - 5,263
     - 4,338
   * - 500 to 1,000 ps
     - 9,598
     - 7,019
   * - 1,000 ps and more
     - 14,350
     - 13,989

Hold at FF by endpoint stayed as it was below 25 ps (13,779 before, 13,044
after, none under 0). ``make vt-check`` read each mode's constraints on
release 1.1 and on vt-03: functional setup 230.9 to 62.5 ps, shift setup
789.7 ps in both, hold 5.0 ps in both, no slew, load or fanout miss. Each
mode check first failed on release 1.1 against a 1,000 ps guard band.

Swapped cells: 43,422 logic and 2,291 hold cells; 45,451 from LVT to RVT, 223
from SLVT to RVT, and 39 from SLVT to LVT only. Of 64,120 cells without taps
and fill, 45,674 are RVT, 16,555 LVT and 1,891 SLVT (1,834 of them the clock
tree).

Leakage
-------

``make vt-leakage`` on release 1.1 and vt-03, with each one's sign-off
activity:

.. code-block:: text

   corner    swappable before     after  ratio  all before  all after  all-RVT bound
   slow             490.94 uW     71.61  0.146     2762.78    2343.45        2341.53  ok
   typical           50.91 uW      5.19  0.102     1584.67    1538.96        1538.74  ok
   fast              27.78 uW      3.48  0.125     1515.28    1490.99        1490.86  ok
   LEAKAGE PASS: swappable cells at most 0.5 of release 1.1 at every corner

``make vt-leakage-bound`` puts every standard cell of release 1.1 at RVT,
the clock tree, flops and port cones too, which no swap under the rules
reaches: 1,427.8 uW at TT, 90% of release 1.1's. The SRAMs' 1,417.9 uW leaves
no way to half.
