cts-01: first clock tree on the placed design
=============================================

The first tree was built on the placement of place-03 with the slow and fast
corners loaded, BUFx12 cells, a skew limit of 40 ps and clock wires estimated
on M5. The SRAM clock pins were taken off ``clk`` before the tree and hung on
the nearest leaf net after it. The tree builder reported its own figures
before the SRAMs were joined:

.. code-block:: text

   Clock net "clk": 13917 sinks, 1706 buffers, depth 6 - 8
   Latency 278.1 - 304.6 ps, skew 26.5 ps, largest slew at a register 32.3 ps, wire 33086 um
   Clock net "clk_ring": 121 sinks, 17 buffers, latency 135.5 - 157.7 ps, skew 22.2 ps

The nearest leaf buffers stood 17 to 82 um from the SRAM clock pins, since
the SRAMs fill the north band and the registers sit below it. The long wires
loaded seven leaf nets and delayed their registers, so the register tree
read 129 ps of skew (``scripts/clock_report.tcl``). Hold repair with a margin
of 15 ps then found 10,327 endpoints short, most of them shift paths between
chained flops, and stopped at its buffer cap after 14,090 buffers. The
router's lines are kept with the tools (``tools/logs/cts-01.txt``).

Each SRAM now has a BUFx12 of its own at its clock pin, fed from the net
above the nearest leaf buffer, so the leaf nets keep their own loads. The hold
margin came down to 5 ps. With both changes the tree's skew fell to 33 ps and
hold repair needed a third of the buffers.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement estimate
     - Target
     - SRAMs on leaf nets, margin 15 ps
     - SRAM buffers, margin 5 ps
   * - insertion delay
     - at most 300 ps
     - 428.9 ps
     - 314.1 ps
   * - register skew
     -
     - 128.8 ps
     - 33.1 ps
   * - port registers from the mean arrival
     - within 62.5 ps
     - 26.4 ps
     - 15.9 ps
   * - endpoints short of the hold margin
     -
     - 10,327
     - 3,065
   * - hold buffers
     -
     - 14,090 (cap)
     - 4,606
   * - setup WNS after repair
     -
     - +95.0 ps
     - +116.5 ps

The insertion delay still misses its target by 14 ps. The tree is rooted
at the ``clk`` port on the west edge, and its first branch buffer stands at
(94.8, 45.4) um, short of the centre of the south band at about (117, 38) um.
