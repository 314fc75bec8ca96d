Run 02: first placement with three lanes
========================================

The flow ran from synthesis through the floorplan, the power grid, the scan
swap and stitch and timing-driven placement, from commit ``e62268b``, on 4
threads, in one minute. Timing is the placement stage's own report: SS corner,
ideal clocks, placement parasitics, the 5% derates and 37.5 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline (die)
     - 196.128 x 156.870 um (core 191.808 x 152.550 um)
   * - Cells at the floorplan (flops as SDFHx1) and SRAMs
     - 9,013.0 and 3,862.3 um2, 44.0% of the core
   * - Placed standard cells (no taps)
     - 58,562, of them 11,804 scan flops; 4,785 taps
   * - Utilization after placement
     - 46.0%, 47.6% with the padding footprint
   * - Scan chains
     - 1,476 / 1,476 / 1,475 x 6, the 301 ``hclk`` flops at the head of chain 7
   * - Setup WNS / TNS (func, SS)
     - -59.9 ps / -207.6 ps
   * - Global-route estimate
     - 703 gcell edges above the adjusted capacity, all with free tracks
   * - SLVT share
     - 2.4% of standard cells

The worst slack per register group (DR-9) is the placement log's table; the
stages that bind are:

.. list-table::
   :header-rows: 1

   * - Group
     - Pipeline stage
     - Worst slack (ps)
   * - ``g_three.g_lane.u_cmul``
     - multiply, E5
     - -59.9
   * - ``u_bundle``
     - bundle register and ``bundle_ready``, E0
     - -15.5
   * - ``u_bfy``
     - butterfly, E7 and E8
     - 48.9
   * - ``u_detector``
     - block-exponent detector
     - 82.7
   * - ``u_axis_in``, ``u_axis_out``
     - stream FIFOs
     - 103.6, 119.8
   * - ``u_agu_read.g_sequencer``
     - transform sequencing, E1
     - 165.1
   * - ``u_sched.g_bank``
     - bank scheduler, E2 to E4
     - 220.6

The worst path starts at the multiply slot's stage-5 valid flop, runs through
the selection of multiplier 0's operands for the three-lane second pass (an
OA222 behind two levels of select logic) and then through the Booth encoder and
eleven full adders of the first multiplier stage. The operand selection sits
after the stage-4 registers, so it spends about 180 ps of the multiplier's
cycle. The fix is in the RTL: the selected operands, and the second-pass
select, are to be registered at E4 so that each multiplier starts from flops.
The ``bundle_ready`` input path is shortened the same way.

The outline is about 15% larger in each direction than the first estimate
(171 x 137 um), because the cell area at the floorplan is 9,013 um2 against
6,400 um2. The estimate is replaced by these figures at RTL freeze.

Not checked in this run: the clock tree, hold, routing and the fast corner.
