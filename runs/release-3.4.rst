release-3.4: sign-off of release 3.4 on its working build
=========================================================

Release 3.4 was signed off on the build of layout s34-01 (run record
s34-01), made from the working tree that became commit 2f8a9db, with the
same RTL, constraints and settings. All runs used 8 threads.

First try
---------

``signoff run signoff/mysore_vlpi_banks.toml -j 8`` without ``--record``
(run s34-01-signoff-t1, 45 minutes) passed every check but the record, which
had no row yet. It is not counted, but its mutant check left four mutants
alive in the new queue logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2527 s
           note: survivor 22 (all): .../banks/rtl/pend_cache.sv:442: bit 1 of 'queue_op[k]' inverted, in the logic of u_pend.place_same_word (Yosys's $memrd_v2, pin DATA, bit 1 of 11)
           note: survivor 26 (all): .../banks/rtl/pend_cache.sv:442: 'queue_op[k].word[1:0] == 2'(b)' stuck at 0 in 'queue_op[k].word[1:0] == 2'(b) && write_stage[b]', in the logic of u_pend.place_same_word
           note: survivor 105 (control): .../banks/rtl/pend_cache.sv:343: 'push_same_word[k] && queue_op[k].set' inverted, in the logic of u_pend.set_queued
           note: survivor 109 (control): .../banks/rtl/pend_cache.sv:442: u_pend.write_stage[1] stuck at 1 in 'queue_op[k].word[1:0] == 2'(b) && write_stage[b]', in the logic of u_pend.place_same_word
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mysore_vlpi_banks (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The mutated netlist names the place and bank of each: 22 compares place 10
with bank 3's write stage, 26 takes the bypass from place 1 on bank 2, 105
breaks the set test of place 9, and 109 holds bank 1's write stage on for
place 5. The bench's streams use the low places, since a new operation takes
the lowest free place and the banks keep the pool short, and no run failed
on a rate. Mutants 26 and 105 only cost cycles, and 22 and 109 corrupt a
word only with the pool deep enough and, for 109, a line refilled after its
page slot changed hands. The bench gained a failing ``resident`` run below one event a cycle, and
three parts of the ``bank`` run: one-word streams at one a cycle, and two
sweeps of pool depth ahead of a same-line pair and of a refilled word
(verification notes, section Release 3.4). On copies of the RTL with each
mutant, the ``bank`` run then failed on 22, 26 and 109 and the ``resident``
run on 105, in both simulators, and ``signoff run ... --only
design,bench,mutants`` on a copy of the tree read 28 of 30 and 19 of 20,
with survivors 8, 18 and 97 (the vPE fill lane, slot 3's summary clock and
the ring write crossing), which release 3.3's draw left alive too.

The record run
--------------

``signoff run signoff/mysore_vlpi_banks.toml -j 8 --record`` (run
s34-01-signoff) took 48 minutes on the same layout with the new testbench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 2247 s
           note: survivor 8 (all): .../banks/rtl/vpe_cache.sv:93: bit 8 of a constant inverted in 'fill_data[64 * track_vpe[fill_dest[FILL_IDX-1:0]][1:0] +: 64]', in the logic of u_vpe.fill_lane (Yosys's $shiftx, pin B, bit 8 of 9)
           note: survivor 18 (all): .../banks/rtl/clock_gate.sv:9: u_dbchk.g_bits[0].u_gate.clk inverted at pin CLK of u_pend.g_summary[3].u_gate.u_icg
           note: survivor 97 (control): .../banks/rtl/ring_if.sv:205: u_ring.rst_ring_sync_n stuck at 1 as the condition of 'if (ring_reset) begin', in the logic of u_ring.cross_write
   PASS  faults       11 of 11 items passed, 143 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mysore_vlpi_banks: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.3 (s33-01-signoff)
     - Release 3.4
   * - setup, SS, func / shift
     - +40.4 / +537.9 ps
     - +40.9 / +522.0 ps
   * - hold, FF / SS / TT
     - +8.3 / +28.0 / +14.5 ps
     - +9.1 / +26.3 / +16.7 ps
   * - power at the workload, TT
     - 42.32 mW
     - 44.34 mW
   * - IR drop, VDD / VSS
     - 1.16% (8.12 mV) / 1.29% (9.00 mV)
     - 1.16% (8.10 mV) / 0.96% (6.72 mV)
   * - cells, synthesized / placed
     - 60,689 / 69,918
     - 70,394 / 81,654
   * - wire length
     - 607,377 um
     - 747,036 um
   * - coverage, lines / branches
     - 98.9 / 98.2%
     - 98.9 / 98.3%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - DRC
     - 0 in 66 of 330 windows
     - 0 in 66 of 330 windows
   * - bench figures
     - hit latency 5, resident 1.0, bank 0.5, recount 1.0
     - the same, the resident figure now with clears over the banks in random
       order

Release 3.4's worst setup end at SS is the east input ``rd_virq_ready`` into
``u_out.virq_buffered[3]``, and its worst hold end at FF the scan path from
``u_cmd.vpe[10]`` into ``u_ingress.g_entry[13].stored[17]``. The worst drop
on VDD is at the clock buffer of vPE way 1's SRAM. The three survivors lie
outside the logic that release 3.4 changes, and release 3.3's draw left the
same three kinds alive among its five.

The release run
---------------

On the same build, with the record written,
``signoff run signoff/mysore_vlpi_banks.toml -j 8 --release --out
build/signoff/release-3.4`` ran every check again with the release bars in
48 minutes (run release-3.4):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2458 s
   PASS  faults       11 of 11 items passed, 118 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mysore_vlpi_banks: 31 passed; not applicable: frozen, antenna, levels

The landing checks ran on a clean clone of commit 92d1cd7 beside this run
(run ci-s34-1, 57 of 57 in 28.4 minutes at low priority) and alone on a
clean clone of commit 41ab17c (run ci-s34-2, 57 of 57 in 13.4 minutes).

Not run
-------

A clean-clone ``make signoff`` of the nine releases, which would show
release 3.4's SIGNOFF PASS within that command, was not run: it takes over
four hours. Release 3.4's own checks ran one by one on the same build and all
passed (run record s34-01). Run signoff-12 (commit 7e32d4e) later ran a plain
``make signoff`` of all nine releases on a clean clone, with
SIGNOFF PASS for release 3.4 and its record check matching every recorded
figure.
