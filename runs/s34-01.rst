s34-01: release 3.4, pending banks served apart
===============================================

Release 3.4 is release 3.3 built anew from synthesis on release 3.3's copy
of the RTL with the patches of ``release-3.4/`` (design specification,
Release 3.4). The stages are release 3.1's, run with ``GRADE=banks`` into
``build/banks`` (``make banks-gds``, 8 threads, 1.5 minutes to the placed
design and 4.3 minutes more to the merged GDS). With no patch in the folder the same stages gave release
3.3's synthesized netlist, placed and routed DEF and routed netlist byte for
byte, and a GDS that differs in its header's date records, so the columns
below compare like with like.

Fault and test
--------------

Release 3.3's queue hands the banks one operation a cycle from its head.
The head waits while its bank is being written, and every place behind it
waits with it. On release 3.3's RTL, with release 3.4's testbench (``make
banks-before-after``, seed 1):

.. code-block:: text

   TEST clear_random_banks FAIL: resident clears to random words of four pending banks: 0.804 accepted and 0.803 presented per cycle, expected 1.000
   TEST event_random_banks FAIL: non-resident sets and clears to random words of four pending banks: 0.807 accepted per cycle, expected 1.000
   TEST clear_eight_vpes_one_word FAIL: resident clears to word 13 of eight vPEs: 0.906 accepted and 0.901 presented per cycle, expected 1.000
   TEST event_two_banks FAIL: non-resident sets and clears to random words of pending banks 1 and 3: 0.671 accepted per cycle, expected 1.000
   TEST clear_one_bank_words FAIL: resident clears to random words of pending bank 1: 0.518 accepted and 0.518 presented per cycle, expected 1.000
   release 3.3: resident 0.833

On release 3.4's RTL the first three tests pass at 1.000, and so does the
resident run (5 cycles of hit latency). The other two still fail:

.. code-block:: text

   TEST event_two_banks FAIL: non-resident sets and clears to random words of pending banks 1 and 3: 0.964 accepted per cycle, expected 1.000
   listed miss on release 3.4: event_two_banks_events_per_cycle 0.964
   TEST clear_one_bank_words FAIL: resident clears to random words of pending bank 1: 0.562 accepted and 0.559 presented per cycle, expected 1.000
   listed miss on release 3.4: clear_one_bank_events_per_cycle 0.559

Seeds 2 to 4 gave the same verdicts (verification notes, section Release
3.4). A bank takes one word's read-modify-write every two cycles. Clears to
random words of one bank find a queued clear of their word too seldom, and
two banks at random are each asked their full rate, so these two stay
listed misses of the requirement.

Copies of the resident test, not committed, measured how far merging
carries one bank (four vPEs, seed 1, accepted and presented a cycle): 1.000
and 1.000 on 8, 12 and 16 words of one bank, 0.989 and 0.984 on 20, and
0.821 and 0.816 on 32. The same copy read 1.000 for random banks, 1.000 for
eight vPEs on one word and 0.994 for non-resident events over two banks with
a single stream, against 0.807, 0.919 and 0.674 on release 3.3's RTL.

``make banks-throughput`` read 0.500 bank and 1.000 resident events a cycle
at 16, 32 and 48 entries. Its bad case, the earlier releases' lost bank
cycle, no longer applies to the per-bank grants. One cycle in 63 taken from
every bank's grant still read 0.500, since the bench's steady-rate measure
finds the repeating pattern around it, so the release's bad case takes one
cycle in seven (0.429, one in five read 0.400).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3 (s33-01)
     - Release 3.4
   * - cells after synthesis, area
     - 60,700, 18,764.7 um2
     - 70,405, 20,076.0 um2
   * - registers after synthesis
     - 13,774
     - 15,126
   * - setup after placement, SS, func
     - -58.9 ps
     - -37.8 ps
   * - utilization after placement (floorplan check)
     - 69.2%
     - 74.3%
   * - setup after the tree, SS, func
     - +30.2 ps
     - +21.3 ps
   * - setup / hold after routing, SS, func
     - +32.8 / +27.6 ps
     - +36.0 / +27.8 ps
   * - setup / hold after routing, FF, func
     - +142.0 / +7.2 ps
     - +133.2 / +9.6 ps
   * - setup after routing, SS, shift
     - +520.6 ps
     - +511.3 ps
   * - cells after routing, area
     - 69,918, 10,647.3 um2
     - 81,654, 12,231.0 um2
   * - utilization after routing
     - 70.1%
     - 75.4%
   * - router violations
     - 0
     - 0
   * - clock insertion, SS / slew
     - 264.1 / 38.1 ps
     - 288.9 / 39.2 ps
   * - port registers from the mean arrival, SS / FF
     - 16.7 / 11.7 ps
     - 10.4 / 10.1 ps
   * - SLVT share
     - 4.4%
     - 4.7%
   * - spare groups, farthest logic cell
     - 57, 15.4 um
     - 57, 15.6 um
   * - SRAM margin at 1.5 times the view
     - -1.6 ps
     - +23.0 ps
   * - drop at each site on the placed grid, VDD / VSS
     - 8.66 / 8.63 mV
     - 7.79 / 10.34 mV

The worst placed path runs from a queue place through the four banks'
grants to the place count (-37.8 ps at ``u_pend.queue_count[4]``), and the
repair after the tree recovers it. After routing the worst ends are a queue
place into bank 2's write-stage mask (+36.0 ps), bank 1's write stage into
the place count (+37.3 ps) and the doorbell check's slot into the doorbell
data (+38.6 ps). The grant to the pending bank address pins has +48.0 ps in
the router's timing and +23.0 ps at 1.5 times the SRAM view, a report and
not a limit. Global routing ended with 90 gcell edges over their adjusted
capacity, all with free tracks (release 3.3: 21), and detailed routing
with no violation after five passes.

The floorplan check first failed on the placed utilization, 74.3% against
release 3.3's 68.2% within 2 points. The pool, its age record and the bank
write stages add 1,311 um2 of cells after synthesis, and the check's figure
for release 3.4 is derived from its netlist as release 3.0's was (72.6%,
specification, section Release 3.4). It then passed, and its four bad copies
still failed.

The views check first failed on twelve shift-mode arcs of three west inputs
(``its_evt_valid``, ``its_evt_data[13]`` and ``its_evt_data[47]``): the
models' setup times were 5.0 ps (fast), 7.2 ps (slow) and 8.7 ps (typical)
above the flat timing of the same session, for example 206.8 against 199.6
ps for ``its_evt_valid`` at the slow corner. The functional models matched
within 1 ps. The model writer gave the same arc whatever the input
transition, clock uncertainty, clock crossings, period, test mode or clock
gate test enables, and 199.6 ps, the flat figure, only with ``scan_en`` at 0.
The block's timing with ``scan_en`` at 1 or free finds no path from those
inputs longer than 199.6 ps, the worst into ``u_ingress.entry_parked[14]``.
The models are pessimistic there, so release 3.4's views check allows those
arcs up to 10 ps above the flat times and refuses them below; a model moved
5 ps further out is refused.

Own checks on the routed layout, all passing: floorplan, its bad cases and
the routed floorplan, spare check placed, after the tree and routed with its
bad copies, targets and their bad case, equivalence of the placed netlist
with the RTL, early sign-off, scan flush of all chains, four-state reset
(ports reopened 1,028 cycles after ``rst_n`` fell), hit latency (55 probes,
6 slipped, 5 and 6 cycles), the tests before and after, throughput, clock
gating of the record, bump sources site for site as release 3.3's, the drop
at each site, SRAM margin and hand-off views.
