Run 01: first synthesis and the multiplier lane count
=====================================================

The first synthesis of the full RTL was run at the 1.25 ns clock with the
slow-corner libraries (LVT, RVT and SLVT), from commit ``1b635e2``, once with
the planned four multiplier lanes and once with three (``CMUL_LANES`` set
through the ``VDSP_CMUL_LANES`` define). Registers keep their names and number,
so no constant or duplicate register is merged away.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Standard cells
     - Registers
     - Area (um2, with SRAMs)
     - Estimated clk slack (ps)
     - SLVT share
   * - 4
     - 55,182
     - 11,746
     - 12,213.6
     - +6
     - 3.3%
   * - 3
     - 53,199
     - 11,804
     - 11,942.2
     - +1
     - 3.1%

The estimate counts wires, the clock tree and port buffers; the report before
repair shows -166 ps (four lanes) and -176 ps (three lanes) on ``clk``, both
in the multiplier lanes' final adders and the butterfly's first stage.

A trial placement of the four-lane netlist (floorplan, grid, scan swap and
stitch, timing-driven placement) held 60,550 standard cells without taps: the
placer's repair and the ``scan_en`` tree add about 5,400 cells to the
synthesized count. Three lanes then give about 58,500 placed cells and four
lanes about 60,500, so three lanes come nearest the 55,000 instances of the
requirements. The transform needs only three twiddle products per butterfly,
so its rate is unchanged, and the vector multiply takes its second pass as the
interface specification states.

The register count is well above the 7,500 of the first estimate. The
register file holds 4,096 of the flops, and the slot pipelines carry each
bundle's fields and 128-bit operands to their fixed edges, which the estimate
had undercounted. The cell area (about 8,100 um2 with three lanes, SRAMs
aside) is also above the 6,400 um2 estimate, so the outline grows with it.

Decision: ``CMUL_LANES`` = 3.
