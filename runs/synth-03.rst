synth-03: synthesis with 16 queue entries and the outline
=========================================================

With the one-bank figure at 0.500 at every depth (run bank-01), the RTL takes
``INGRESS_DEPTH`` = 16, the depth that comes nearest the plan's estimate of
48,000 instances with every throughput goal met. The outline of the first
freeze had come from a synthesis at 32 entries (synth-01), before the sizing
parameter was set, so it is derived again from this run. The synthesis used
the script of ``tools/`` at the slow corner in LVT and SLVT, 8 threads; the
tool's lines are kept with the tools (``tools/logs/synth-03.txt``).

.. code-block:: text

   55883 cells, 13164 of them registers, area 18219.2; the clock of 1250 ps is met with 4 ps to spare
   1169 clock gates for 7736 bits

By class (``scripts/cell_classes.py`` on the netlist):

.. list-table::
   :header-rows: 1

   * - Class
     - synth-01 (32 entries)
     - synth-03 (16 entries)
   * - logic
     - 46,796
     - 41,498
   * - flops
     - 13,617
     - 13,164
   * - clock gates
     - 1,318
     - 1,210
   * - instances
     - 61,731
     - 55,872
   * - SRAMs
     - 11
     - 11

The synth-01 split of logic and flops is taken from its summary lines (61,731
cells, 13,617 registers, 1,318 clock gates), not from the class script.

Outline
-------

The area counts the SRAMs by their Liberty area (9,997.1 um2), while the core
holds their LEF outlines (10,206.4 um2). At 53%:

.. code-block:: text

   (18219.2 - 9997.1 + 10206.4) / 0.53 = 34770.7 um2
   3:2 gives 152.25 um by 228.4 um

The core height is a multiple of 2.16 um, the least common multiple of the
row height and the M4 pitch, so that the SRAMs flush with the top of the core
have their pins on M4 tracks. The nearest multiple is 70 x 2.16 = 151.2 um
(72 would be 155.52, 71 would be 153.36 and give 1.478), and 4,259 sites of
0.054 um give 229.986 um, a ratio of 1.521 and 53.0%. With the margins of the
first outline (1.08 um at the sides, 2.16 um at the top and bottom):

.. list-table::
   :header-rows: 1

   * - Figure
     - first freeze (synth-01)
     - this freeze (synth-03)
   * - core
     - 231.876 x 155.52 um
     - 229.986 x 151.2 um
   * - die
     - 234.036 x 159.84 um
     - 232.146 x 155.52 um
   * - die area
     - 37,408.4 um2
     - 36,103.3 um2
   * - bump sites on the die
     - 15 (x = 25 to 225 um)
     - 12 (x = 25 to 175 um)
   * - bumps used
     - 7 VDD, 7 VSS
     - 6 VDD, 5 VSS

A site serves the block when its 16 um pad lies inside the die. At 232.146 um
the pads of the x = 225 um column would reach 233 um, so that column is lost.
The site nearest the keep-out is now (175, 125), a VSS site, and it feeds the
monitor. Six VDD and five VSS bumps remain, the count the plan expected for
its estimated die. ``make power-sources`` wrote the new feed points from the
placed design (``signoff/mysore_vlpi.power.toml``).
