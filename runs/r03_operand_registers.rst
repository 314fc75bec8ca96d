Run 03: multiplier operands registered at E4
============================================

Run 02 missed setup at placement by 59.9 ps in multiplier lane 0 and by
15.5 ps at the bundle_ready flop. The operand selection of each multiplier
(read lanes or register file, twiddle or register file, and the three-lane
second pass) ran after the stage-4 registers, behind a select built from the
stage-5 valid flop, and took about 180 ps of the multiplier's first stage. The
stream credits behind bundle_ready were computed after the ports.

The RTL now selects every operand before its stage-4 register, and reloads
lane 1's registers from lane 0's for the second pass under a select registered
one stage earlier. The credits and the transform hold are computed from
registered state for each case of the accepted bundle, leaving one select after
the ports. No edge at the ports moved, and all twelve testbench runs pass.

The flow ran from synthesis to placement from commit ``104b573`` on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Setup WNS / TNS (func, SS, ideal clocks)
     - -59.9 / -207.6 ps
     - +37.1 / 0.0 ps
   * - ``g_three.g_lane.u_cmul``
     - -59.9 ps
     - +50.5 ps
   * - ``u_bundle``
     - -15.5 ps
     - +99.1 ps
   * - Worst group
     - multiplier lanes
     - ``u_axis_in`` (+37.1 ps, ``s_axis_tvalid`` to the FIFO's room flag)
   * - Placed standard cells (no taps)
     - 58,562
     - 58,302
   * - Registers
     - 11,804
     - 11,640
   * - Die
     - 196.128 x 156.870 um
     - 195.696 x 156.600 um
   * - Utilization, with padding
     - 46.0%, 47.6%
     - 46.0%, 47.6%
   * - Global-route estimate
     - 703 edges over adjusted capacity
     - 456 edges, all with free tracks
   * - SLVT share
     - 2.4%
     - 2.0%

The worst slack per pipeline stage (DR-9) is now: butterfly (E7, E8)
+65.5 ps, multiply (E5) +50.5 ps, stream input +37.1 ps, bank scheduler
+179.9 ps, first slot stage (E1) +141.5 ps, transform sequencing +165 ps.

Not checked in this run: the clock tree, hold, routing and the fast corner.
