route-01: first global and detailed route
=========================================

The tree of cts-01, with its own SRAM buffers, went through global route,
repair on the global routes and detailed route. The trunk nets, those
between tree buffers, carried a rule of double width and double spacing on
M5 and M6 and were kept to those layers.

Global route removed its overflow in seven extra passes. About 60 gcell
edges remain over the adjusted capacity, all with free tracks left, so the
route has no overflow. Timing was met at both corners, and repair on the
global routes added 2,042 hold buffers for 422 endpoints. The first routes
overflowed 12,139 gcell edges, 4,581 of them short of tracks, and the last
pass left 59 edges with 62 tracks over, none short of tracks. The router's
lines are kept with the tools (``tools/logs/route-01.txt``).

.. code-block:: text

   slow  wns_ps    213.2 tns_ps        0.0 hold_ps     17.0
   fast  wns_ps    310.7 tns_ps        0.0 hold_ps      7.8

Detailed route took 30 s and went from 6,352 violations to 3, all of them
M4 spacing at SRAM pins near the lower edge of three SRAMs
(``u_vpe.u_vpe_way1``, ``u_pend.u_pend_bank1`` and ``u_pend.u_pend_bank3``,
at y = 115.68 um). The router reports the same three pins as reachable only
through a blockage, so they need a change in the floorplan, not more
routing passes.

The router did not keep the trunk rule. It kept the least width on M5 and
M6 for the 8,062 um of trunk wire and wrote it as taper without the rule's
spacing, since the cuts under such wires must be as wide as the metal.

The trunks now take double spacing alone, which the router keeps (route-02).
The double width of the specification's clocking section is not met.

The routed timing of this run was read in a session that extracted the
wires but did not pass them to the timer, so it showed 20 ps of hold
violation at the SRAM data pins that was not real. The stage timing script
now extracts with ``-for_timing``, and route-02 has the figures on extracted
wires.
