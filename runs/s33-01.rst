s33-01: release 3.3, resident clears merged
===========================================

Release 3.3 is release 3.2 built anew from synthesis on release 3.2's copy
of the RTL with the patches of ``release-3.3/`` (design specification,
Release 3.3). The stages are release 3.1's, run with ``GRADE=clear`` into
``build/clear`` (``make clear-gds``, 8 threads, 5.2 minutes from synthesis
to the merged GDS). With no patch in the folder the same stages gave release
3.2's synthesized netlist, placed and routed DEF and routed netlist byte for
byte, and a GDS that differs only in its date records, so the columns below
compare like with like.

Fault and test
--------------

On release 3.2's RTL, with release 3.3's testbench (``make
clear-before-after``):

.. code-block:: text

   TEST clear_pending_bank_rate FAIL: resident clears to pending bank 1: 0.558 accepted and 0.558 presented per cycle, expected 1.000
   release 3.2: resident 0.565

On release 3.3's RTL the test prints its PASS line and the resident run
reads 1.000 events a cycle and 5 cycles of hit latency. The test failed in
the same way on seeds 1 to 12 (0.557 to 0.562) and at 48 queue entries
(0.570 accepted, 0.557 presented), and passed on every one of them on release
3.3's RTL. ``make clear-throughput`` read 0.500 bank and 1.000 resident events
a cycle at 16, 32 and 48 entries.

The first version of the patch left the place granted in a cycle out of the
merge. Synthesis then put the grant into the place and count logic (-69.0 ps
at ``u_pend.queue_valid[5]`` before layout), so the bit is now merged into
that place and also into the write stage's mask. The first version had
passed the twelve runs of release 3.2's bench before it was dropped.

The rate with more words of one bank was probed on a copy of the test with
five, six and eight vPEs instead of four (seed 1, not committed): 1.000,
0.985 and 0.906 accepted a cycle. The specification states the bound.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (s32-01)
     - Release 3.3
   * - cells after synthesis, area
     - 58,370, 18,425.1 um2
     - 60,700, 18,764.7 um2
   * - registers after synthesis
     - 13,235
     - 13,774
   * - setup after placement, SS, func
     - -44.8 ps
     - -58.9 ps
   * - utilization after placement (floorplan check)
     - 68.0%
     - 69.2%
   * - setup / hold after routing, SS, func
     - +24.9 / +31.0 ps
     - +32.8 / +27.6 ps
   * - setup / hold after routing, FF, func
     - +143.2 / +9.8 ps
     - +142.0 / +7.2 ps
   * - setup after routing, SS, shift
     - +492.9 ps
     - +520.6 ps
   * - cells after routing, area
     - 67,153, 10,280.3 um2
     - 69,918, 10,647.3 um2
   * - utilization after routing
     - 68.8%
     - 70.1%
   * - router violations
     - 0
     - 0
   * - clock insertion, SS / slew
     - 276.1 / 47.1 ps
     - 264.1 / 38.1 ps
   * - port registers from the mean arrival, SS / FF
     - 19.2 / 13.5 ps
     - 16.7 / 11.7 ps
   * - SLVT share
     - 3.8%
     - 4.4%
   * - spare groups, farthest logic cell
     - 57, 15.6 um
     - 57, 15.4 um
   * - SRAM margin at 1.5 times the view (pending write stage)
     - -51.1 ps
     - -1.6 ps

The worst placed path runs from ``u_pend.alloc_state[1]`` to the enable of a
clock gate (-58.9 ps), and the repair after the tree recovers it. After
routing the worst ends are the west input ``its_evt_data[17]`` into
``u_ingress.entry_blocked[0]`` (+32.1 ps) and the recount's second select
stage (+32.9 ps). The pending write stage has +89.5 ps in the router's
timing, and its worst path at 1.5 times the SRAM view runs from pending bank
0's read data to bank 2's write data (-1.6 ps, a report and not a limit).

The floorplan check first failed on the placed utilization, 69.2% against
release 3.0's 66.6% within 2 points. The queue's masks add 339 um2 of cells
after synthesis, and the check's figure for release 3.3 is derived from its
netlist as release 3.0's was (68.2%, specification, section Release 3.3).
It then passed, and its four bad copies still failed.

Own checks on the routed layout, all passing: floorplan, its bad cases and
the routed floorplan, spare check placed, after the tree and routed with its
bad copies, targets and their bad case, scan flush of all chains, four-state
reset (ports reopened 1,028 cycles after ``rst_n`` fell), hit latency (55
probes, 6 slipped, 5 and 6 cycles), the mended fault before and after,
throughput, clock gating of the record, bump sources site for site as release
3.2's, and the drop at each site (8.66 mV VDD and 8.63 mV VSS, against
release 3.2's 7.62 and 9.21 mV).
