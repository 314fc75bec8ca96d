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

The rest of the whole run::

    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  drc          3 of 4 items passed
          fail rule/M8.S.5: 14 of 'Min. spacing between two M8' edges, when
          one of the edges is >= 80 nm and < 120 nm : 80nm' at (115.69, 37.04)
          in vdsp_cluster, (132.98, 106.16) in vdsp_cluster, (150.25, 28.40)
          in vdsp_cluster and 11 more; stock blocks have none
    FAIL  rtl          5 of 6 items passed
          fail registers: 432 of 11651 registers' next states differ from the
          RTL: g_three.g_lane[0].u_cmul.carry_q[0][10], ...
    FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 11 exceptions match no path in any mode:
          set_max_delay at constraints/shift.sdc:62, set_false_path at
          constraints/shift.sdc:63
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL vdsp_cluster (not signed off): 24 passed; failed: rtl, drc,
    slack, exceptions, record

The run's figures: ``bench_fft_cycles`` 3,116, 53,285 synthesized cells,
die 30,646 um2, cell area 10,032 um2, 556,500 um of signal wire, 57.7 mW at
the workload (typical corner; the SRAMs' share is the 1.5 mW each that the
limits add, so the figure is an estimate).

Causes and what follows:

- ``slack``: the ``shift`` mode's ``hresetn`` hold miss above. With
  ``hresetn`` held at 1 in ``shift.sdc``, a partial run of the slack check on
  the same layout (run directory ``so_shift``) passed 42 of 42 items.
- ``rtl``: every differing register is in the multiplier lanes' first stage
  (414 differ, 37 have no partner). Synthesis re-encodes the carry-save rows
  that stage registers. The project's equivalence check proves the placed
  netlist equal to the RTL as a whole in every CI run, and ``equiv`` passed
  here, so the lanes are listed under ``[[retimed]]``. No whole run has judged
  that yet.
- ``drc``: 14 M8 spacing markers, in the power grid (the block routes no
  signal on M8). The grid stage is to be changed; open.
- ``exceptions``: the delay bound and hold false path on ``rst_n`` in
  ``shift.sdc`` match no path in the ``shift`` mode. They stay until a run
  shows that mode fully constrained without them; open.
- ``record``: ``runs/signoff.csv`` is written by a whole run with
  ``--record``; open until the next whole run.

The project's target check on the final database (``make check-targets``):
SLVT 2.0% of 65,141 cells, ``clk`` skew 63.8 ps and insertion delay 182.4 ps
over 11,350 sinks (SS, extracted parasitics, no derates), starting
utilization 44.0%, 48.2% routed (49.8% with padding), outline 1.2497:1. All
pass. The scan shift and four-state reset checks pass in CI.

The two mutants that survive (19, 109) change no output at the ports; the
testbench's README says why.
