eco-01 to eco-03: the BIST failure record as an ECO on route-12
================================================================

The ECO stage (``make eco``) takes the routed database of route-12, which make
rebuilds from the frozen RTL, and puts in the input logic of the registers
that the ``BIST_FAIL`` patch changes. Synthesis of the patched copy gave
56,395 cells and 13,205 registers, the 41 new ones all ``u_mbist.record_*``.
It also regrouped clock gates elsewhere (1,220 against 1,210), which is why
the ECO takes only the changed registers' logic from it.

First pass
----------

The first pass listed every register of the three touched units as changed.
Of their 520 registers, 398 had input logic that resynthesis had built from
other cells, although only a few of them change in function, and 1,312 cells
would have been copied. The list was cut to the registers whose input logic
the patch changes, 65 of them, and the copy fell to 532 cells.

Sign-off's equivalence check then failed on that layout (run eco-logic-1):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 325 s
           fail registers: 8 of 13205 registers' next states differ from the synthesised netlist: u_ring.read_addr[0], u_ring.read_addr[1], u_ring.read_addr[2], u_ring.read_addr[3], u_ring.read_addr[4] and 3 more

``read_addr`` sits behind two inferred clock gates, whose enable holds the
read start that the patch changes, and the ECO had rewired only the data
pins. The cone extraction now also takes the enable of every clock gate in
front of a changed register, after checking that the gate clocks the same
registers in both netlists, and the ECO stage rewires the gate. With that,
size, structure, crossings, equivalence, the RTL check and the frozen layout
all passed (run eco-logic-2), and so did every timing and layout check that
needs no bench (run eco-timing-1, on eco-01):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 480 s
   PASS  clocks       16 of 16 items passed, 1213 s
   figures: ... setup_slack_ns=0.26683 hold_slack_ns=0.002623 ...

Hold margin of the new paths
----------------------------

Sign-off's worst hold on eco-01 was a new scan link, at +2.6 ps at the fast
corner, where release 1.0 signed off at +6.3 ps:

.. code-block:: text

   hold/func/FF  0.002623 ns (at least 0), u_mbist.record_address_compare[3]$_DFF_P_/QN to u_mbist.record_address_compare[5]$_DFF_P_/SI

The ECO's hold repair then took its own margin, with every cell of release
1.0 still untouched:

.. list-table::
   :header-rows: 1

   * - Run
     - ECO hold margin
     - hold cells
     - worst hold, routed (flow)
     - nets to route
   * - eco-01
     - 2 ps
     - 7
     - +3.5 ps
     - 1,323
   * - eco-02
     - 6 ps
     - 39
     - +5.0 ps
     - 1,382
   * - eco-03
     - 10 ps
     - 226
     - +7.4 ps
     - 1,729

The placement estimate reads the new links better than the routed wires do,
so the margin buys less than its face value, and 10 ps costs more cells than
the ECO's ceiling allows. We keep 6 ps (eco-02). The flow's lines of eco-02
are kept with the tools.

Figures of eco-02
-----------------

- 574 cells copied or new (533 logic cells and the 41 flops), 39 hold cells,
  336 cells of the old logic removed. No cell of release 1.0 moved.
- The 41 flops hang on 21 ungated ``clk`` leaves, at most two on each, and
  join the end of chain 1, which grows from 1,863 to 1,904 flops.
- 1,382 nets routed again; detailed routing ended with 0 violations after six
  iterations.
- Flow timing with extracted wires: setup +260.7 ps before and +230.9 ps
  after at SS, where the worst path is now the new read data path from the
  doorbell check bits into ``reg_rdata``; hold +6.4 ps before and +5.0 ps
  after at FF, on a new scan link.

Not checked in these runs: the bench, coverage and mutants of the patched
copy, which wait for its testbench patch, and power, IR drop, DRC and LVS,
which the whole sign-off of release 1.1 runs.
