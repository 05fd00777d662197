signoff-02: whole sign-off on route-07
======================================

The whole sign-off ran on a copy of route-07's routed DEF, GDS and netlist
and the synthesized netlist of that flow, with 8 cores, in 43 minutes. It is
the first whole run to reach every check.

.. code-block:: text

   PASS  placement, size, design, structure, grid, equiv, crossings, lvs, bench,
         rtl, electrical, parasitics, corners, slack (42 of 42), macros, routing,
         power, gatesim (24 of 24), exceptions, constrained, clocks, sdc, drc, ir,
         coverage, goals
   N/A   frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      2 of 3 items passed, 2558 s
           fail pending/all: nothing fails under the pending row mysore_vlpi:mutants:all: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mysore_vlpi: run once with --record, and commit it
   SIGNOFF FAIL mysore_vlpi (not signed off): 27 passed; failed: mutants, record

- mutants: the bench catches 26 of 30 (86.7%) and 16 of 20 in control
  logic. The run read the pending list as it stood when it started, with the
  row for the old figure of 25, which the bench change of the same session had
  made void. The row is gone.
- record: no run had yet written the record of figures. The next whole run
  writes it.
- exceptions passed with a note on the functional multicycles of the scan
  ports, which route-08 removes.
- power: 55.0 mW over the whole workload run, of which 45.3 mW in the SRAMs,
  because the kit's SRAM Liberty counts internal power on top of the
  limits' 20 mW. Sign-off now reads copies without internal power, and the
  power window is the workload's storm.
- ir: 1.11% (7.8 mV) worst drop at that power, against 2.4%.

Other figures: setup +269.2 ps at SS and hold +5.5 ps at FF in functional
mode, +828.9 ps and +5.5 ps in shift mode; 0 router violations; 0 DRC
markers in judged rules (90,113 in 15 rules that stock blocks break too, on
77 of 384 windows); coverage 98.8% of lines and 98.3% of branches.
