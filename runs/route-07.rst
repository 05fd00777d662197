route-07: insertion delay under 300 ps
======================================

After route-05 the latest clock pin at the slow corner came at 300.0 ps. Three
runs from the placed design of route-05 followed, each read with the arrival
of every register and SRAM clock pin on extracted wires.

- cts-03 set a sink slew limit of 55 ps for the tree builder (``-max_sink_slew``).
  Leaf clusters got smaller, the tree's own latency fell from 249.2 - 280.1 ps
  to 243.4 - 270.1 ps, and the routed latest arrival to 299.1 ps. That pin
  was the clock of ``u_cfg.u_cfg_bank2``, whose buffer stood at its pin,
  81 um from the leaf buffer that feeds it, followed by the summary registers
  of ``u_pend.g_summary[6]``.
- route-06 placed each SRAM's clock buffer halfway between that leaf buffer
  and the pin. The latest arrival came to 297.5 ps, now at the summary
  registers of ``u_pend.g_summary[4]``.
- The path to those registers, at the slow corner:

  .. code-block:: text

     clkbuf_0_clk                       BUFx12_ASAP7_75t_SL    28.6 ps
     clkbuf_1_0__f_clk                  BUFx12_ASAP7_75t_SL    75.4 ps
     clkbuf_2_1__f_clk                  BUFx12_ASAP7_75t_SL   110.6 ps
     clkbuf_leaf_6_clk                  BUFx12_ASAP7_75t_SL   141.2 ps
     u_pend.g_summary[4].u_gate.u_icg   ICGx1_ASAP7_75t_L     183.4 ps
     clkbuf_0__015021_                  BUFx12_ASAP7_75t_SL   214.3 ps
     clkbuf_2_4__f__015021_             BUFx12_ASAP7_75t_SL   269.5 ps
     clkbuf_leaf_12__015021_            BUFx12_ASAP7_75t_SL   296.2 ps

  The RTL's clock gate is the smallest LVT one, and it alone took 42 ps.
- route-07 changes the 1,343 clock gates to ``ICGx2_ASAP7_75t_SL`` ahead of
  the tree. route-07b tried ``ICGx4_ASAP7_75t_SL`` and came out 3.6 ps later,
  so the smaller gate stays.

The first branch of the tree, which ``clkbuf_0_clk`` at the west port drives,
stands at (103.2, 44.3) um, in the centre of the south band, and the tree
spreads from there.

.. list-table::
   :header-rows: 1

   * - Figure, routed, extracted
     - Target
     - route-05
     - route-07
   * - insertion delay, slow
     - at most 300 ps
     - 300.0 ps
     - 283.3 ps
   * - earliest and mean arrival, slow
     -
     - 234.8 / 254.1 ps
     - 212.4 / 225.1 ps
   * - port registers from the mean, slow
     - at most 62.5 ps
     - 21.7 ps
     - 23.9 ps
   * - largest clock slew at a register, any corner
     - 60 ps at TT
     - 42.3 ps
     - 52.6 ps
   * - setup WNS, func / shift, slow
     - 0 or better
     - +249.7 / +859.1 ps
     - +254.6 / +820.9 ps
   * - hold, func / shift, fast
     - 0 or better
     - +5.2 / +5.2 ps
     - +5.7 / +5.7 ps
   * - cells
     -
     - 72,316
     - 70,218

The SRAM clock buffers halfway along their feed raise the largest clock slew
to 52.6 ps at the slow corner. The gates count as SLVT instances, 1,343 of
70,218. Router violations stayed at zero and global route had no overflow.
