route-10 to route-12: the outline of 16 queue entries, port buffers and the stitch by clock gate
=================================================================================================

Route-10 was the first layout of the outline derived in synth-03 (die
232.146 um by 155.52 um, six VDD and five VSS bumps), with the flow of
route-09. It routed clean at +293.4 ps of setup at SS and +5.5 ps of hold at
FF by the flow's own timing, with 70,869 instances and taps. Sign-off's
electrical check on it (run elec10) failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 798 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rd_db_ready

Port buffering at placement had left ``rd_db_ready`` without a buffer, and
the repair after the tree removes buffers. Route-11 buffers every input that
still has none ahead of the tree (one port) and keeps port buffers through
every repair. A whole sign-off of route-11 (run full11) then passed
electrical, slack, clocks, DRC, LVS and 19 more checks. It failed the
checks that build the bench, because the bench changed while it ran, and
the record, whose figures moved with the outline. Power and static drop,
run again on route-11 with the new bench (run ir11), gave 33.8 mW and 1.00%
(7.03 mV) at the eleven bumps, against 2.4%. Sign-off read +2.97 ps of hold
there.

Route-12 takes the stitch by clock gate of run scan-01, the repair after the
tree on missed ends only, and the 2 ps hold margin (``make gds``, 8 threads,
about 9 minutes on a loaded machine).

Hold by class
-------------

``make hold-classes`` on route-12, fast corner alone, endpoints under 20 ps
with the hold uncertainty included:

.. list-table::
   :header-rows: 1

   * - Class
     - hold cells after the tree's repair
     - hold cells routed
     - route-09, routed
   * - shift between chain neighbours
     - 91
     - 481
     - 3,852
   * - functional register to register
     - 417
     - 987
     - 680
   * - SRAM pins
     - 503
     - 813
     - 192
   * - ports
     - 723
     - 989
     - 769
   * - all (22 and 39 feed more than one class)
     - 1,756
     - 3,309
     - 5,495

Of the 13,188 chain links, 1,188 cross between clock gates and 790 between
clock leaves. The crossings between gates took 84 of the 91 shift cells at
the tree. The remaining functional, SRAM and port cells come mostly from the
repair at global route, which pads ends near the margin and which the flow's
settings cannot limit to the ends that miss (run scan-04 stopped at the
global-route gate without it). SRAM pins need 50 ps of hold in their
Liberty, and input ports carry a minimum external delay of 0 ps.

Worst paths
-----------

From ``build/flow/route/worst_paths.txt`` (one corner a session, the flow's
extraction; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ps)
     - Start and end
     - Where the delay goes
   * - func setup
     - +279.4
     - ``u_regs.g_counter[3].value[0]`` to ``value[31]``
     - 30 stages, 897 ps of cells: the 32-bit increment of an event counter
   * - func setup
     - +284.2, +286.4, +287.0
     - ``rd_virq_ready`` to ``u_out.virq_tail[1]``, ``virq_buffered[1]``,
       ``virq_buffered[2]``
     - the east input budget (680 ps outside); 8 stages, 183 ps of cells,
       one of them a hold buffer on the input net
   * - func setup
     - +284.6
     - ``its_evt_data[25]`` to ``u_ingress.entry_blocked[15]``
     - the west input budget (450 ps outside); 14 stages of the acceptance
       compare against the queue entries
   * - shift setup
     - +856.1 to +920.5
     - ``rst_ring_n`` to ``u_ring.cross_state[0..2]``, ``rst_por_n`` to
       ``u_axi.drain_timer[9]``, ``[5]``
     - the 1,250 ps bound on the reset pins, not the 10 ns shift clock
   * - hold, both modes
     - +6.4 to +7.3
     - scan links ``QN`` to ``SI`` in ``u_axi.slot_data``,
       ``u_axi.beat_data`` and ``u_ingress.g_entry``
     - links between two clock gates with 20 to 23 ps of skew and no cell
       between them

Known risks (func, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - Risk
     - Setup (ps)
     - Hold (ps)
     - What limits it
   * - pending write stage (bank read, merge, write)
     - +353.1
     - +21.7
     - ``write_op`` fanout to four banks' write data, 21 stages
   * - same-word bypass loop
     - +640.3
     - +43.9
     - the 2:1 select and merge only, as planned
   * - grant and same-word compare
     - +291.8
     - +20.7
     - ``queue_head`` to the bank address, 24 stages
   * - priority select 64 to 16, 16 to 4, 4 to 1, running best
     - +305.1, +374.5, +392.8, +962.6
     - +19.4, +21.0, +15.4, +14.5
     - the first stage, from the compare word and the configuration line
   * - hit path, worst of its 7 cycles
     - +284.6 (cycle 0, acceptance)
     - +9.3 (cycle 0)
     - the west input budget; between registers cycle 5 (+353.4)

The worst paths of the seven hit cycles hold 4,363 ps of 8,750 ps. Each
family has over 280 ps of setup in hand, so none limits the block. What we
would try next, in order: for the counter, a carry split into two 16-bit
halves; for the east and west inputs, moving hold buffers off the shared
input nets to the few short endpoints that need them; for the scan links
between gates, a lockup latch where a chain crosses, which would also take
most of the 481 shift hold cells. The reset bound in shift mode has 850 ps
in hand and needs nothing.

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - route-09
     - route-10
     - route-12
   * - setup WNS func / shift, SS (flow)
     - +310.6 / +864.6 ps
     - +293.4 / +866.9 ps
     - +279.4 / +856.1 ps
   * - hold WNS, FF (flow)
     - +5.5 ps
     - +5.5 ps
     - +6.4 ps
   * - hold cells
     - 5,495
     - 6,439
     - 3,309
   * - instances, taps included
     - 75,387
     - 70,869
     - 68,419
   * - cells without taps
     - 70,705
     - 66,291
     - 63,841
   * - clock insertion, SS
     - 286.0 ps
     - 271.0 ps
     - 264.3 ps
   * - SLVT share
     - 3.5%
     - not measured
     - 3.4%
   * - router violations
     - 0
     - 0
     - 0
   * - gcell edges over adjusted capacity (free tracks left)
     - about 111
     - not recorded
     - 136

Sign-off's slack and electrical checks on route-12 alone (run slack12)
passed, with +286.7 ps of setup and +6.28 ps of hold. Not run on route-10
and route-11: the own checks and the hand-off views.
