1g-01 to 1g-05: synthesis and layout of the 1 GHz grade
========================================================

Release 2.0 is release 1.1's function implemented anew at 1.0 ns in release
1.0's outline, pins, SRAM placement and grid (design specification, Release
2.0). The stages are release 1.0's, run with ``GRADE=1g`` into ``build/1g``
(``make 1g-route``). Five runs led to the layout that is signed off. Each
went from synthesis to the merged GDS, and was judged at placement first:
placed setup at SS within about 50 ps of closing and no overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesis cells / worst (estimate)
     - Placed setup at SS
     - Routed setup SS / hold FF (flow)
     - Outcome
   * - 1g-01
     - first synthesis at 1.0 ns
     - 58,945 / -39.6 ps
     - +10.6 ps
     - +52.1 / +5.9 ps
     - synthesis had read only half the constraints
   * - 1g-02
     - synthesis reads ``constraints/common.sdc``
     - 56,634 / -31.6 ps
     - +29.7 ps
     - +58.0 / +2.0 ps
     - the ``BIST_FAIL`` macro field on a free clock
   * - 1g-03
     - record behind its own gate, gates from one bit
     - 56,890 / -18.6 ps
     - +35.0 ps
     - +51.6 / +4.4 ps
     - closes, but 0 RVT cells
   * - 1g-04
     - RVT in synthesis and repair
     - 56,960 / -95.7 ps
     - -32.3 ps
     - +33.8 / +9.0 ps
     - 91.8% RVT, but the pins moved
   * - 1g-05
     - release 1.0's pins from its abstract
     - 56,960 / -95.7 ps
     - -55.1 ps
     - +47.7 / +6.6 ps
     - kept

1g-01: half the constraints
---------------------------

The grade's mode files lie in ``constraints/release-2.0`` and source
``constraints/common.sdc``, which holds the port budgets, the uncertainty,
the derates and the crossing bounds. Synthesis reads sourced files only from
the SDC's own folder and the folders it is given, and it went on with a
warning:

.. code-block:: text

   Warning: [SDC-002] constraints/release-2.0/func.sdc:12: couldn't read "constraints/common.sdc": ...
   Note: [SDC-006] 937 port bits have no input or output delay, such as axi_wdata[196]: paths from
   and to them are not timed, so their logic is built for area

The layout flow read the whole file and repaired the ports, so the block
still routed at +52.1 ps. The synthesis script now names the constraints
folder as a second read folder; release 1.0's netlist is unchanged by it.

1g-02: the counter and the ports at synthesis
----------------------------------------------

With every constraint read, synthesis estimated the families as follows
(``build/1g/flow/synth/families.txt``, slack by ideal clocks and wires by
fan-out, before any repair):

.. list-table::
   :header-rows: 1

   * - Family
     - 1g-02
     - 1g-03
     - 1g-04
     - Routed, 1g-05
   * - event counter
     - -31.6
     - -18.6
     - -14.4
     - +183.5
   * - west inputs
     - +15.6
     - -1.2
     - -95.7
     - +57.8
   * - east inputs
     - +79.9
     - +68.6
     - -3.1
     - +46.6
   * - grant and same-word compare
     - -20.1
     - +31.1
     - +44.6
     - +109.3
   * - priority select, first stage
     - +36.4
     - +28.6
     - -20.7
     - +74.3
   * - pending write stage
     - +297.8
     - +319.6
     - +174.1
     - +56.9

The synthesis estimate is pessimistic on long carry chains and ports: at
1.25 ns release 1.0's synthesis put the counter at -2 ps and the grant
compare at -29 ps, and both routed near +280 ps. The event counter's 32-bit
increment routed at +183.5 ps in 1g-05 after the flow's repair, so the
carry split that the plan held in reserve is not needed. No family called
for an RTL change.

The gating count on 1g-02's netlist (the method of ``make
1g-clock-gating``) left the 4-bit macro field of the ``BIST_FAIL`` record on
a free clock, since its enable is late, while the other 14 record flops had
gates. 12,387 flops load under an enable, and 2,464 of them were on a free
clock.

1g-03: the record behind its own gate
-------------------------------------

``release-2.0/record_gate.patch`` puts the record behind a ``clock_gate`` of
its own in the BIST controller, and synthesis gates enable groups from one
bit up (``flow/1g/synth.mk``). Synthesis reported:

.. code-block:: text

   Note: [SEQ-011] module mysore_vlpi: 1207 clock gates for 7879 bits, of which 40 keep a
   multiplexer; no gate for 142 bits in small sets and 44 with a late or untimed enable

against 1,181 gates with groups from four bits. On the routed netlist 10,030
of 12,387 enable flops sit behind a gate, all 18 record flops among them.
The layout closed at +51.6 ps, but synthesis and repair had LVT and SLVT
only, so no cell was RVT.

1g-04: RVT where the paths have room
------------------------------------

Synthesis takes RVT beside LVT and SLVT, and prices leakage, so it puts RVT
on every path with room; the flow's repairs take all three flavors
(``flow/1g/settings.mk``). The synthesis estimate fell to -95.7 ps on the
west inputs and placement read -32.3 ps, inside the 50 ps at which we go on.
The tree's repair brought setup to +31.8 ps and routing to +33.8 ps. The
routed netlist holds 59,392 RVT, 2,349 LVT and 2,937 SLVT instances (4.5%
SLVT), where 1g-03 held 0 RVT.

.. list-table::
   :header-rows: 1

   * - Figure (flow, routed)
     - 1g-03
     - 1g-04
   * - setup WNS func / shift, SS
     - +51.6 / +684.5 ps
     - +33.8 / +477.1 ps
   * - hold WNS, FF
     - +4.4 ps
     - +9.0 ps
   * - instances
     - 66,042
     - 64,678
   * - SLVT / RVT
     - 3.3% / 0%
     - 4.5% / 91.8%
   * - utilization
     - 58.5%
     - 58.1%
   * - insertion at SS, port registers from the mean, largest clock slew
     - 265.7, 13.1, 48.5 ps
     - 269.3, 10.5, 49.5 ps

The worst routed ends of 1g-04 at SS are the pending write stage
(``write_op`` to a bank's write data, +33.8 ps, 16 stages), the west inputs
(``its_evt_data`` into the acceptance compare, +34.8 ps) and the east input
``rd_db_ready`` (+35.4 ps). The run was repeated with 8 instead of 6
threads and gave the same routed DEF byte for byte.

1g-05: release 1.0's pins
-------------------------

Sign-off of 1g-04 failed its rebuilt check on the abstract:

.. code-block:: text

   FAIL  rebuilt      6 of 7 items passed, 14 s
           fail views/mysore_vlpi.lef: differs from build/1g/handoff/mysore_vlpi.lef

Release 1.0's pin script gives each edge a region and lets pin placement
order the pins within it by the netlist, so the grade's netlist ordered them
anew (``axi_araddr[0]`` at x = 92.256 um against 83.424 um). The grade must
take release 1.0's place in the quadrant with the same pin positions, so
``flow/1g/pins.tcl`` reads release 1.0's committed abstract and places each of
the 941 signal pins on its layer with its shape. Placement then read
-55.1 ps at SS, at the edge of the 50 ps at which we go on; the failing ends
were 6 flops of ``u_out.rd_virq_data`` behind one unbuffered net of 326 um
(11 times its span), which the repair after the tree buffers. The tree's
repair reached +34.9 ps and routing +47.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow, routed)
     - 1g-04
     - 1g-05
   * - setup WNS func / shift, SS
     - +33.8 / +477.1 ps
     - +47.7 / +486.8 ps
   * - hold WNS, FF
     - +9.0 ps
     - +6.6 ps
   * - instances; SLVT, LVT, RVT
     - 64,678; 2,937, 2,349, 59,392
     - 64,989; 2,801, 2,959, 59,229
   * - SLVT share, utilization
     - 4.5%, 58.1%
     - 4.3%, 58.2%
   * - insertion at SS, skew at SS, port registers from the mean, largest clock slew
     - 269.3, 37.9, 10.5, 49.5 ps
     - 273.8, 52.6, 11.7, 48.9 ps
   * - enable flops behind a gate; record flops
     - 10,030 of 12,387; 18 of 18
     - 10,030 of 12,387; 18 of 18

The worst routed ends of 1g-05 at SS are the east inputs (``rd_virq_ready``
to ``u_out.recount_sent``, +46.6 ps, and to a clock gate's enable, +51.2 ps),
the pending write stage (+56.9 ps) and the west inputs (+57.8 ps). Hold at
FF is least on inputs from the south port. The run gave the same routed DEF
when built again in the working folder. Its SRAM placement lines and its
M5 to M9 grid shapes equal those of release 1.0's routed DEF.
