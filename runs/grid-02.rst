grid-02: bump feeds of the release 1.0 layout
=============================================

Release 1.0 counted a bump site only when its 16 um pad lay wholly on the
die. On the 232.146 um wide die the pads of the x = 225 um column reach
233 um, so that column was dropped, and no remaining pad reached the
keep-out. The generator then took the nearest site, (175, 125), for the
monitor's. Sign-off fed the grid from six VDD and five VSS bumps.

The specification gives the monitor the bump over the keep-out. The pad at
(225, 125) runs from y = 117 um to 133 um and reaches 2.48 um over the
keep-out's south edge at 130.52 um, and it is the only one that does. We now
count every site whose pad lands on an M9 strap of its own rail inside the
die, also where the pad hangs past the die edge, and leave out the one pad
over the keep-out. The generator fails when not exactly one pad reaches over
the keep-out, and ``make power-sources`` first runs it on a die 6 um taller,
whose keep-out lies clear of every pad, where it must fail. The pads at
(175, 125), (225, 25) and (225, 75) now feed the block. The one at
(225, 25) covers two VDD straps, every other pad three of its rail.

We ran ``signoff run signoff/mysore_vlpi.toml -j 4 --only power,ir`` with the
new ``signoff/mysore_vlpi.power.toml`` on a clean build of release 1.0, whose
own sign-off had given the power and drop of run signoff-05 (19 minutes on
four threads):

.. code-block:: text

   PASS  power        4 of 4 items passed, 656 s
   PASS  ir           2 of 2 items passed, 955 s
           note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 63 points of power.sources
   drop/VDD  0.614 % (at most 2.4), 4.3 mV at clkbuf_sram_u_cfg_u_cfg_bank3_u_macro (187.704, 105.57)
   drop/VSS  0.58729 % (at most 2.4), 4.11 mV at clkbuf_leaf_21_clk (46.548, 48.06)

The power is unchanged at 33.71 mW. The figures before are those of the same
build's own sign-off.

.. list-table::
   :header-rows: 1

   * - Feed list
     - VDD bumps (points)
     - VSS bumps (points)
     - VDD drop, worst / mean
     - VSS drop, worst / mean
     - At 1.25 times, VDD / VSS
   * - release 1.0
     - 6 (54)
     - 5 (45)
     - 4.45 / 1.69 mV (0.64%)
     - 7.74 / 2.63 mV (1.11%)
     - 0.80 / 1.38%
   * - corrected
     - 7 (60)
     - 7 (63)
     - 4.30 / 1.47 mV (0.61%)
     - 4.11 / 1.58 mV (0.59%)
     - 0.77 / 0.73%

The worst VSS point moved from the SRAM clock buffer of configuration bank 3,
now 24 um from the new VSS bump at (175, 125), to a ``clk`` leaf buffer in
the southwest. The worst VDD point stays at that SRAM clock buffer, 33 um from
the VDD bump at (175, 75).

Not run or not checked:

- The rest of sign-off was not run again. The layout is unchanged, so only
  the power and ir checks read the feed list.
- The committed IR map is still that of run signoff-05, with the old feed
  points. ``make ir-map`` drew the new one from this run without error.
- Nothing in the block checks the top's vias at the monitor's pad. The
  integration notes state the rule.
- Current density is not judged, as in run grid-01.
