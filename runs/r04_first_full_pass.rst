Run 04: first full pass to GDS and sign-off
===========================================

The frozen RTL (commit ``104b573``, three lanes) was taken from synthesis
through the clock tree, routing, fill and the GDS merge with the stage
scripts of commit ``003a816``, on 4 threads, in about 13 minutes from the
floorplan. The sign-off command then ran whole on that layout with the
configuration of commit ``19d682d`` (run directory ``so_full``, 6 jobs).

Flow figures, from each stage's own report (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2) / utilization
   * - placement
     - +37.1
     - 0
     - n/a
     - n/a
     - n/a
     - 13,393 / 46%
   * - tree and repair
     - +25.3
     - 0
     - +14.7
     - n/a
     - n/a
     - 13,923 / 48%
   * - global route
     - +19.0
     - 0
     - +16.8
     - 0
     - n/a
     - 14,034 / 48%
   * - detailed route, extracted
     - +28.3
     - 0
     - +12.7
     - 0
     - 0
     - 14,034 / 48%

The ``clk`` tree has 754 buffers; each SRAM clock pin has its own buffer at
the depth of the register leaves, which brought the typical-corner clock-pin
slew from 72 ps on 506 pins to within 60 ps. Hold repair added 5,966 buffers.
SLVT is 2.0% of the cells. The rule report on the final DEF counts 0 clock
trunk segments below M6 in 150 trunk nets, 0 of 16,085 listed cells without a
free site on each side, and 0 block wires or vias in the 490 M6 and 612 M7
reserved tracks.

Sign-off lines (excerpt of the run's log)::

    PASS  size         2 of 2 items passed
          note: the design has 53195 of the 110000 cells planned
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        39 of 42 items passed
          fail hold/shift/SS: -0.17776 ns (at least 0), hresetn to
          u_ahb.u_answer_fifo.u_read_reset_sync.u_first/D; 2 of 35449
          endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed

Timing at sign-off, with extracted parasitics and the 5% derates: ``func``
setup +28.5 ps at SS, hold +12.6 ps at FF and +27.4 ps at TT; ``shift`` setup
+1,228.6 ps at SS. The static drop is 0.68% of the supply on VDD and VSS at
the workload's power, with 1.5 mW added for each SRAM; the SRAM's power and
timing views are typical only, so these figures are estimates.

The one timing miss is in the ``shift`` mode: ``hresetn`` was timed there as
a data input of ``hclk``, and with both clocks in phase it reaches the two
``clk``-side reset synchronizers about 180 ps too early for hold, by the
difference of the two trees' insertion. In functional mode those paths are a
bounded crossing. The tester holds the bus reset inactive while it shifts, so
``shift.sdc`` now holds ``hresetn`` at 1 by case analysis (commit after
``9962f37``). That fix has been checked only by a partial sign-off run of the
timing checks on this layout (run record addendum below), not by a whole run.

The remaining checks of the whole run are listed below as they completed.
