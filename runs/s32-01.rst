s32-01: release 3.2, the function mended
=========================================

Release 3.2 is release 3.1 built anew from synthesis on a copy of the RTL
with the patches of ``release-3.2/`` (design specification, Release 3.2).
The stages are release 3.1's, run with ``GRADE=fix`` into ``build/fix``
(``make fix-gds``, 8 threads, about five minutes from synthesis to the merged
GDS). Release 3.1's layout was rebuilt beside it on the same machine and came
out byte for byte as recorded (synthesized netlist 7c81c195..., routed DEF
4ba9275a...), so the columns compare like with like.

Faults and tests
----------------

Each test of ``release-3.2/tests_tb.patch`` was first run on release 3.1's
RTL, which is release 3.0's copy, and then on the patched copy
(``make fix-before-after``):

.. code-block:: text

   TEST recount_full_queue FAIL: rd_virq_ready low for 300 cycles: vPE 0100 virtual interrupt 2 of 40: INTID 8815 presented where 8831 was due
   TEST inv_vpe_copies FAIL: doorbell word 2a110114 (INTID 10769) after INV_VPE, where the entry holds INTID 15138
   TEST clear_bank_rate FAIL: resident clears to pending bank 0: 0.558 accepted and 0.558 presented per cycle, expected 1.000
   TEST clear_latency FAIL: resident clear of INTID 8263, pending line not cached: rd_virq_valid 46 cycles after the accepting edge, limit 7
   TEST recount_doorbell_wait FAIL: RECOUNT of non-resident vPE 0121 answered with status 2 6 cycles after it was taken, while a doorbell of vPE 0120 waited at rd_db
   TEST reset_ports FAIL: rst_n fell 0.050 ns after E0: its_evt_ready high at E2
   MISS build/fix/mended/resident_before.log: resident_events_per_cycle 0.565, at least 1
   release 3.1: hit latency 45

On the patched copy all six print their PASS line and the resident run reads
1.000 events a cycle and 5 cycles of hit latency. The six tests at 48 queue
entries failed in the same way on release 3.1's RTL (the clear latency at 52
cycles there) and passed on release 3.2's.
``make fix-throughput`` read 0.500 bank and 1.000 resident events a cycle at
16, 32 and 48 entries, after its bad case had read 0.490.

Two versions of the resident clear mend were dropped before the patch:

- Presented clears that issued again only in cycles without a fresh event
  held the head of the queue, so the queue filled behind them and accepted
  0.990 a cycle.
- A presented clear that parked at stage 5 could miss the wake of its own
  page allocation, which landed while it was in stages 4 and 5, and waited
  with nothing left to wake it (a hang in the random run of seed 6). It now
  returns to waiting at stage 5 and parks at stage 3, in the cycle in which it
  asks for its line.

In the first bench patch the resident set stream followed two clear probes
directly. Their second issues fell in its window and it read 0.997, so each
stream now starts after a SYNC. The known weaknesses list the cost.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (rebuilt)
     - Release 3.2
   * - cells after synthesis, area
     - 56,960, 18,301.2 um2
     - 58,370, 18,425.1 um2
   * - registers after synthesis
     - 13,205
     - 13,235
   * - setup after placement, SS, func
     - +13.7 ps
     - -44.8 ps
   * - setup / hold after routing, SS, func
     - +61.4 / +28.4 ps
     - +24.9 / +31.0 ps
   * - setup / hold after routing, FF, func
     - +155.2 / +9.6 ps
     - +143.2 / +9.8 ps
   * - setup after routing, SS, shift
     - +412.6 ps
     - +492.9 ps
   * - cells after routing, area
     - 66,306, 10,164.5 um2
     - 67,153, 10,280.3 um2
   * - utilization after routing
     - 68.4%
     - 68.8%
   * - router violations
     - 0
     - 0
   * - clock insertion, SS / slew
     - 289.2 / 46.1 ps
     - 276.1 / 47.1 ps
   * - port registers from the mean arrival, SS / FF
     - 13.8 / 8.9 ps
     - 19.2 / 13.5 ps
   * - spare groups, farthest logic cell
     - 57, 15.5 um
     - 57, 15.6 um
   * - SRAM margin at 1.5 times the view (pending write stage)
     - -17.8 ps
     - -51.1 ps

About 1,000 of the 1,410 added cells read the summary bit of the event's word
in each page slot for the page lookup. The summary registers now feed that
read as well as the recount, so placement put them farther from the
read-modify-write: the worst placed path runs from ``u_pend.write_word`` to
``u_pend.g_summary[5].stored[108]`` (143 um, -44.8 ps), and the repair after
the tree recovers it. After routing the worst paths are the east input
``rd_virq_ready`` into the virtual interrupt skid buffer (+24.8 ps, with a
34.6 ps hold buffer on it) and the recount's first select stage (+35.1 ps).

The pending write stage's worst path now starts at pending bank 0's read
data and ends at bank 2's write data, with 22.7 um of wire and -38.7 ps of
skew. Its SRAM part takes the 1.5 derate, so the margin falls to -51.1 ps, a
report and not a limit (+61.1 ps in the router's timing at the view).

Own checks on the routed layout, all passing: floorplan and its bad cases,
routed floorplan, spare check placed, after the tree and routed with its bad
copies, targets and their bad case, scan flush of all chains, four-state
reset (21 events taken with ``rd_virq_ready`` low, ports reopened 1,028
cycles after ``rst_n`` fell), hit latency (55 probes, 6 slipped, 5 and 6
cycles), clock gating of the record, bump sources site for site as release
3.1's, and the drop at each site (7.62 mV VDD and 9.21 mV VSS, against
release 3.1's 10.17 and 8.42 mV).
