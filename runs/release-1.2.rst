release-1.2: signoff-07 on a clean clone, vt-03
===============================================

Release 1.2 was built and signed off on one clean clone of commit b3346e4
with an empty build folder and an empty HOME.

``make signoff`` ran with ``SIGNOFF_ARGS=--record`` (run signoff-07). The flow
rebuilt release 1.0 from synthesis to the merged GDS, applied the patches to
a copy, synthesized it, ran the ECO stage on release 1.0's routed database and
the swap stage on release 1.1's, built the hand-off views of all three
releases, and ran the whole sign-off and the own checks of each, in 174
minutes on 8 cores. The routed DEFs of all three releases and release 1.2's
six timing models equal those of the working build byte for byte.

.. code-block:: text

   SIGNOFF PASS mysore_vlpi: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mysore_vlpi_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF OPEN mysore_vlpi_vt (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record
   PASS 1.2-handoff
   PASS 1.2-signoff
   PASS 1.2-vt-check-floorplan
   PASS 1.2-vt-check-targets
   PASS 1.2-vt-scan-flush
   PASS 1.2-vt-four-state
   PASS 1.2-vt-ir-map
   PASS 1.2-vt-leakage
   22 passed, 0 failed

The 14 own checks of releases 1.0 and 1.1 are among the 22. Release 1.2's
open goal and its leakage check:

.. code-block:: text

   OPEN  goals        13 of 14 items passed, 0 s
           fail leakage_power_mw: 1.539 (at most 0.7923) [open: ...]
   N/A   record       22 figures were written to runs/signoff.csv, not compared

   corner    swappable before     after  ratio  all before  all after  all-RVT bound
   slow             490.94 uW     71.61  0.146     2762.78    2343.45        2341.53  ok
   typical           50.91 uW      5.19  0.102     1584.67    1538.96        1538.74  ok
   fast              27.78 uW      3.48  0.125     1515.28    1490.99        1490.86  ok
   LEAKAGE PASS: swappable cells at most 0.5 of release 1.1 at every corner

Frozen layout against release 1.1's routed DEF, all routing layers included:
26 of 26 items passed, with 45,713 cells resized and none added, removed or
moved, and no net routed again.

Before and after
----------------

Release 1.1 is run signoff-06 and release 1.2 run signoff-07, except where
the row names ``make vt-leakage`` (run vt-03 against release 1.1, each with
its own sign-off run's activity).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - leakage at TT, whole block (sign-off)
     - 1.585 mW
     - 1.539 mW
   * - leakage at TT, standard cells (``make vt-leakage``)
     - 166.8 uW
     - 121.1 uW
   * - leakage at SS, standard cells (``make vt-leakage``)
     - 1,344.9 uW
     - 925.6 uW
   * - leakage at FF, standard cells (``make vt-leakage``)
     - 97.4 uW
     - 73.1 uW
   * - leakage of the cells that may be swapped, TT / SS / FF
     - 50.9 / 490.9 / 27.8 uW
     - 5.2 / 71.6 / 3.5 uW
   * - workload power at TT
     - 33.822 mW
     - 33.682 mW
   * - setup at SS, func / shift
     - +264.0 / +801.9 ps
     - +67.7 / +801.8 ps
   * - hold at FF, func / shift
     - +4.8 / +4.8 ps
     - +4.8 / +4.8 ps
   * - SLVT / LVT / RVT cells (64,120 without taps and fill)
     - 2,153 / 61,967 / 0 (3.4% / 96.6% / 0%)
     - 1,891 / 16,555 / 45,674 (2.9% / 25.8% / 71.2%)
   * - cells swapped: logic / hold cells / flops / clock tree / port cones
     - 
     - 43,422 / 2,291 / 0 / 0 / 0
   * - port register skew, clock slew at TT, insertion at SS
     - 13.3 ps, 47.7 ps, 264.4 ps
     - 13.3 ps, 47.7 ps, 264.4 ps
   * - static drop, VDD / VSS
     - 4.30 / 4.13 mV
     - 4.29 / 4.11 mV

The SRAMs are 1,417.9 uW of the leakage at every corner in these figures,
since their only view is typical. The 1.418 mW is above the goal of 0.792 mW
on its own, which is why the goal stays open (``runs/vt-01.rst``).

Not run
-------

``signoff run signoff/mysore_vlpi_vt.toml --release`` was not run: a release
run allows nothing open, and the leakage goal is open by its cause. Releases
1.0 and 1.1 keep their own release runs (release-1.0, release-1.1).

What failed on the way
----------------------

- The first rules (vt-01) broke the 320 ps slew limit at 185 pins and
  changed the port arcs; the second (vt-02) swapped flops, whose lighter clock
  pins moved the port budgets' reference. Both are in ``runs/vt-01.rst`` and
  review cases VT2, VT3 and VT10.
- The check after both steps first read a path's pins from a property that
  the timer does not have, and vt-02 stopped there.
- Two edits in the working build reran stages that they did not change: one
  to ``flow/eco.mk``, whose stamp reruns the ECO (undone, and the build
  restored), and one to ``flow/vt.mk``, whose settings now sit in
  ``flow/config_vt.mk`` so that only they rerun the swap.
- A first sign-off of vt-01 stopped in the frozen check because the ECO's
  routed DEF was being rebuilt under it.
