route-05: a gap between stacked SRAMs
======================================

Every run up to route-04 ended detailed routing with three M4 spacing
violations, one at each column of two stacked ``fakeram_256x64``:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_014102_ inst:u_vpe.u_vpe_way1.u_macro
       bbox = (17.7760, 115.6800) - (17.8000, 115.7280) on Layer M4

The box lies between the lower SRAM's top edge (115.68 um) and the upper
SRAM's lowest pin, ``rd_out[0]``, which the LEF puts 48 nm above its bottom
edge. The obstruction of the lower SRAM covers its whole outline on M4, so it
counts as wide metal, and the technology LEF's spacing table asks 72 nm
between wide metal and a minimum wire. The two macros abutted, so the wire on
that pin could never be clean.

The SRAMs of a column now stand ``MACRO_STACK_GAP`` (0.096 um, two M4
pitches) apart, and the band grows from 84 to 84.096 um. The floorplan check
holds the new depth.

.. list-table::
   :header-rows: 1

   * - Figure, routed, extracted
     - route-04
     - route-05
   * - router violations
     - 3
     - 0
   * - setup WNS, func, slow
     - +221.4 ps
     - +249.7 ps
   * - hold, func, fast
     - +4.3 ps
     - +5.2 ps
   * - insertion delay, slow
     - 301.7 ps
     - 300.0 ps
   * - cells
     - 71,503
     - 72,316

Global route ended without overflow. The insertion delay stayed at the
target, which runs cts-03 to route-07 then took up.
