Run 06: four multiplier lanes, first pass
=========================================

The block had been signed off with three multiplier lanes. Four lanes gave
55,182 cells at the first synthesis, 0.3% over the estimate, so the planned
four are built (DR-19, commit ``34f4ea9``). Synthesis of the four-lane RTL
gives 55,321 standard cells (11,664 registers). The floorplan stage derived
the outline again from that netlist at 44% and 1.25:1 on the 0.320 um
reserved-track pitch: 198.080 x 158.400 um, 31,376 um2, frozen in commit
``9a9f02a``. This run took that commit to GDS on 8 threads (about 8 minutes
from synthesis to the hand-off views) and ran the whole sign-off command on
it, in a clone without the locked limits beside it, so ``lock`` had nothing
to compare.

Placement
---------

The placement stage's own report (SS, ideal clocks, placement parasitics, 5%
derates, 37.5 ps of setup uncertainty) gives +15.7 ps and no negative slack.
The stages that bind, by register group:

.. list-table::
   :header-rows: 1

   * - Group
     - Pipeline stage
     - Worst slack (ps)
   * - ``u_bfy``
     - butterfly adders, E7 and E8
     - 15.7
   * - ``g_four.g_lane.u_cmul``
     - multiply, E5 and E6
     - 43.6
   * - ``u_bundle``
     - bundle register and ``bundle_ready``, E0
     - 79.2
   * - ``u_ahb`` reset synchronizers
     - ``hresetn`` under its 1.25 ns bound
     - 88.7
   * - ``u_detector``
     - block-exponent detector
     - 96.9
   * - ``u_axis_out``, ``u_axis_in``
     - stream FIFOs
     - 125.7, 162.3
   * - ``u_slots s1``
     - slot fields, E1
     - 152.1
   * - ``u_sched.g_bank``
     - bank scheduler, E2 to E4
     - 243.8

The worst path runs from the chain's stage-6 flop through the first adder
level of the butterfly (eight full adders and their carry logic) into the
partial-sum register at E8. The fourth lane adds no stage of its own: its
operands come from the same E4 registers as the other three. No RTL change
was needed for timing.

Global routing left no overflow. 614 gcell edges ended above their adjusted
capacity, all with free tracks (542 in run 05). Of the 555 gcells that the
congestion report lists, 500 lie in the middle band between x = 60 and
140 um and y = 60 and 140 um, over the register file, the lanes and the
butterfly, and 55 around the bank crossbar above the sample banks (y = 20 to
60 um). The fourth operand bus did not add a hot spot at the crossbar.

The specification had planned to pair bank k with bank k + 4 in each channel
of the sample-bank row. We placed that variant on the same netlist: 868 gcell
edges over the adjusted capacity at placement against 567, most of the
increase around the crossbar, and +11.7 ps of placed setup slack against
+15.7 ps. The row keeps banks 2p and 2p + 1 in pair p, and the specification
now says so with this reason.

Sign-off
--------

The whole run gave SIGNOFF FAIL with 26 checks passed and two failed:

- ``rtl``: its list of retimed registers still named ``g_three.g_lane``,
  which matches nothing in the four-lane RTL. With the name of the four lanes
  the check passes; without the list, 576 carry-save registers of the first
  multiplier stage differ from the RTL one by one, so the list stays.
- ``record``: the recorded figures of run 05 (53,118 synthesized cells, a die
  of 30,708 um2, 10,047 um2 of cells, 561,261 um of wire) no longer hold. They
  are renewed with ``--record`` in the next whole run.

Hold at FF read +11.4 ps (``u_ls_write.wdata_q[21]`` into a scan input of the
register file), below the +12.6 ps of run 05. The flow's hold repair margin
went from 20 to 24 ps. A partial run of the ``slack`` check on the result then
read +16.1 ps in ``func`` but +10.8 ps in ``shift``, on an ``hclk``-to-``clk``
path of the request crossing that only shift mode times. Those paths span the
two clock trees, which routing moved by more than the estimate, so the shift
repair got its own margin of 36 ps. Run 07 is the whole run on the result.

The same run showed four faults in the hand-off views and one in the
project's own target check, all fixed before run 07:

- the abstract blocked all of M6 and M7, the reserved tracks included, and M1
  to M4 over the keep-out;
- the timing models carried the 5% derates in their setup arcs only;
- the target check had timed the clock tree without its wires, because
  extracted parasitics reach the timer only through a SPEF file. It read
  166.5 ps of insertion delay where the wires give 265.8 ps (run 05's 202.1 ps
  was low for the same reason). The check now fails when the arrivals do not
  move with the parasitics, and did so on the old script.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (three lanes)
     - Run 06 (four lanes)
   * - standard cells at synthesis
     - 53,118
     - 55,310 (sign-off count)
   * - standard cells after routing
     - 65,792
     - 66,902
   * - die
     - 195.840 x 156.800 um
     - 198.080 x 158.400 um
   * - setup WNS at sign-off, ``func`` SS
     - +22.7 ps
     - +18.2 ps
   * - hold WNS at sign-off, FF
     - +12.6 ps
     - +11.4 ps
   * - wire length
     - 561,261 um
     - 587,905 um
   * - power at the workload (estimate)
     - 57.7 mW
     - 57.7 mW
   * - static drop (estimate)
     - 0.74%
     - 0.67%
   * - ``fft_cycles``
     - 3,116
     - 3,116
   * - 64 back-to-back ``VMUL``/``VMULC`` (bench ``hazards``)
     - 127 cycles (the three-lane build under ``make bench-lanes3``)
     - 64 cycles

Not checked in this run: the project's own checks ran after it and passed
(scan shift, four-state reset, targets), but the target check's clock figures
of this run were measured without wires, as above.
