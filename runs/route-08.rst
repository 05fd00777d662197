route-08: scan ports gated by scan_en
=====================================

The whole sign-off run of route-07 (run signoff-02) passed the exceptions
check with a note that the four functional multicycle paths on
``scan_in[6:0]`` and ``scan_out[6:0]`` still needed a proof or an assertion:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2099 s
         note: not proved here, and so in need of the project's proof or assertion:
         the multicycle paths, or false paths inside one clock, at constraints/func.sdc:21,
         constraints/func.sdc:23, constraints/func.sdc:25, constraints/func.sdc:27

The equivalence check covered the inputs' part, but the outputs' part rested
on the chip never sampling ``scan_out`` outside shift mode, which no check of
the block can show. The stitch now passes both ends of every chain through an
``AND2x2_ASAP7_75t_L`` with ``scan_en``. In functional mode, with ``scan_en``
held low, the scan ports carry a constant, so the multicycles are gone from
the functional constraints and the block needs no exception at all there.
The flow leaves ``scan_en`` free after the tree, for hold repair of the shift
paths, so its own constraints set the scan ports' setup paths false from
then on. Shift mode times them at sign-off.

The first run with the gates (not in the table) stopped at the global-route
gate with -3,515 ps of setup, on the scan inputs timed against the core
period before that setting was added.

.. list-table::
   :header-rows: 1

   * - Figure, routed, extracted
     - route-07
     - route-08
   * - setup WNS, func / shift, slow
     - +254.6 / +820.9 ps
     - +324.5 / +813.6 ps
   * - hold, func / shift, fast
     - +5.7 / +5.7 ps
     - +5.1 / +5.1 ps
   * - insertion delay, slow
     - 283.3 ps
     - 277.7 ps
   * - port registers from the mean, slow
     - 23.9 ps
     - 13.3 ps
   * - router violations
     - 0
     - 0
   * - cells
     - 70,218
     - 71,254

Global route left no gcell edge short of tracks. As in every run since
route-05, about 110 edges (111 here) ended over the router's adjusted
capacity, by 114 tracks in all, with physical tracks free on each, and
detailed routing ended clean.

The whole sign-off of route-08 (run signoff-03, on a clean clone) then failed
one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 564 s
         fail port_buffers: 14 ports meet logic with no buffer or pad between:
         scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 9 more

The AND gates sat straight on the ports. Run route-09 puts a ``BUFx2`` between
each scan port and its gate, and sign-off's electrical check of route-09
passed (13 of 13). Route-09 came to +310.6 ps of setup and +5.5 ps of hold in
functional mode, +864.6 ps and +5.5 ps in shift mode, 286.0 ps of insertion
delay, 11.5 ps from the mean arrival at the port registers, no router
violation and 70,705 cells.
