signoff-03: make signoff on a clean clone, route-08
===================================================

``make signoff`` ran on a clean clone of commit 6f0b0b5 with an empty build
folder: synthesis to GDS in about 14 minutes, then the whole sign-off with 8
cores in 41 minutes. The flow rebuilt route-08 exactly (the routed DEF equals
that of the working build).

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 564 s
           fail port_buffers: 14 ports meet logic with no buffer or pad between:
           scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 9 more
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mysore_vlpi (not signed off): 27 passed; failed: electrical;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them exceptions without a note, since the
scan ports no longer need one. The AND gates of route-08 sat on the scan
ports with no buffer. Route-09 adds the buffers (see route-08's record).

With the SRAMs counted at the limits' power and the workload's storm as the
window (4,204 ns), power came to 34.4 mW at the typical corner (21.8 mW in
the SRAMs, 5.5 mW in the clock), and the worst static drop to 0.84% (5.8 mV)
against 2.4%. In signoff-02, with the kit's SRAM Liberty and the whole run,
it had been 55.0 mW and 1.11%.

Setup came to +323.6 ps at SS and hold to +4.1 ps at FF in functional mode,
+819.8 ps and +4.1 ps in shift mode.
