Run 07: four lanes signed off
=============================

This run took commit ``8cb0122`` from a clean checkout to GDS and the hand-off
views and ran the whole sign-off command on it with ``--record``
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, about 8 minutes to the
views and 31 minutes of sign-off on 8 jobs). It gave SIGNOFF PASS, and the
project's own checks passed after it.

What changed between runs 06 and 07:

- The hold repair margin went from 20 to 24 ps, because sign-off extraction
  had read about 9 ps less hold at FF than the flow's estimate.
- The shift-mode repair gives the ``hclk``-to-``clk`` paths 12 ps more hold
  uncertainty. They launch on the short ``hclk`` tree and capture on the long
  ``clk`` tree, and routing had moved that difference past the estimate
  (+10.8 ps in a partial draw). A margin of 36 ps for the whole shift repair
  was tried first and added about 7,400 buffers on the scan paths (77,359
  cells), so it was replaced by this targeted one.
- The ``rtl`` check's retimed registers name the four lanes.
- The hand-off abstract leaves the reserved M6 and M7 tracks and the keep-out
  open, and the timing models are written without derates.
- The project's target check times the clock tree with its extracted wires.

Flow figures
------------

From each stage's own report (setup at SS, hold at FF, ``func``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cells / utilization
   * - placement
     - +15.7
     - 0
     - n/a
     - n/a
     - n/a
     - 46.0% of the core (47.7% with padding)
   * - tree and repair
     - +15.6
     - 0
     - +20.9
     - n/a
     - n/a
     - 68,868 / 48%
   * - shift-mode repair
     - +922.5 (``shift``)
     - 0
     - +23.3 (``shift``)
     - n/a
     - n/a
     - 69,293 / 49%
   * - global route
     - +16.3
     - 0
     - +23.2
     - 0 (617 edges over adjusted capacity, all with free tracks)
     - n/a
     - 69,922 / 49%
   * - detailed route, trunk repair, extracted
     - +18.2
     - 0
     - +18.7
     - 0
     - 0
     - 69,922 / 49%

The grid stage moved 7,038 via stacks off reserved M6 tracks or away from M8
straps and left none out. The trunk repair stage found no trunk net below M6.
The rule report counts 0 clock trunk segments below M6 in 130 trunk nets, 0
of 16,947 listed cells without a free site on each side, and 0 block wires or
vias in the 495 M6 and 619 M7 reserved tracks. The abstract script found no
block metal within half a wire and one spacing of a reserved track.

Sign-off
--------

Excerpt of the log, in the order of the checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  crossings    10 of 10 items passed, 228 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  electrical   13 of 13 items passed, 692 s
    PASS  parasitics   3 of 3 items passed, 698 s
    PASS  slack        36 of 36 items passed, 701 s
    PASS  corners      11 of 11 items passed, 701 s
    PASS  equiv        6 of 6 items passed, 709 s
    PASS  power        4 of 4 items passed, 1180 s
    PASS  macros       7 of 7 items passed, 1302 s
    PASS  rtl          6 of 6 items passed, 1414 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  exceptions   3 of 3 items passed, 1620 s
    PASS  clocks       16 of 16 items passed, 1621 s
    PASS  constrained  19 of 19 items passed, 1621 s
    PASS  sdc          23 of 23 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1719 s
    PASS  gatesim      24 of 24 items passed, 1722 s
    PASS  routing      6 of 6 items passed, 1749 s
    PASS  mutants      2 of 2 items passed, 1843 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdsp_cluster: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks after it::

    scan shift: PASS, 8 chains of 1458 to 1458 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    clock skew on clk       <= 80 ps    31.5 ps (232.6 to 264.1)   PASS
    insertion delay on clk  <= 350 ps   264.1 ps                   PASS
    targets: PASS

Slack at sign-off (extracted, 5% derates), worst in each mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - ``func`` setup (ps)
     - +17.2
     - +55.9
     - +75.3
   * - ``func`` hold (ps)
     - +51.2
     - +31.3
     - +16.7
   * - ``shift`` setup (ps)
     - +925.5
     - +1,018.9
     - +1,066.5
   * - ``shift`` hold (ps)
     - +51.2
     - +31.3
     - +16.7

The worst ``func`` setup path is ``hresetn`` into a reset synchronizer of the
bus crossing, timed as a bus input of 1.1 ns under its 1.25 ns bound. The
worst hold at FF is a port register, ``s_axis_tdata[3]`` into
``u_axis_in.beats``, at +16.7 ps, above the +12.6 ps of run 05. The static
drop is 0.67% on VDD and 0.68% on VSS, and the power at the workload
57.8 mW; both rest on the typical-only SRAM views and are estimates. The
sign-off command's ``clk`` skew is 28.7 ps and its port-register skew
18.4 ps, with a clock slew of 35.9 ps. Coverage is 98.2% of lines and 96.6% of
branches. The mutant check caught 29 of 30 in its general draw and 19 of 20
in the control draw. The survivors are 18 and 110, explained in the testbench
notes; the bus port bench kills 110. The deck ran on 64 of the die's 320
windows, as the command draws them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05, three lanes
     - Run 07, four lanes
   * - standard cells at synthesis (sign-off count)
     - 53,118
     - 55,310
   * - standard cells after routing
     - 65,792
     - 69,929
   * - cell area (sign-off)
     - 10,047 um2
     - 10,535 um2
   * - die
     - 195.840 x 156.800 um, 30,708 um2
     - 198.080 x 158.400 um, 31,376 um2
   * - utilization at the floorplan, routed
     - 43.9%, 48%
     - 44.0%, 48.8%
   * - ``func`` setup WNS / TNS, SS
     - +22.7 ps / 0
     - +17.2 ps / 0
   * - ``func`` setup, FF
     - +73.3 ps
     - +75.3 ps
   * - ``func`` hold, SS and FF
     - +41.7 ps, +12.6 ps
     - +51.2 ps, +16.7 ps
   * - ``shift`` setup, SS and FF
     - +941.4 ps, +1,069.9 ps
     - +925.5 ps, +1,066.5 ps
   * - ``shift`` hold, SS and FF
     - +41.7 ps, +12.6 ps
     - +51.2 ps, +16.7 ps
   * - global-route overflow
     - 0 (542 edges over adjusted capacity)
     - 0 (617 edges over adjusted capacity)
   * - wire length
     - 561,261 um
     - 589,247 um
   * - power at the workload (estimate)
     - 57.7 mW
     - 57.8 mW
   * - static drop, worst rail (estimate)
     - 0.74%
     - 0.68%
   * - ``clk`` skew and insertion delay, SS with wires (target check)
     - not measured with wires (53.2 and 202.1 ps without them)
     - 31.5 ps and 264.1 ps
   * - ``fft_cycles``
     - 3,116
     - 3,116
   * - 64 back-to-back ``VMUL``/``VMULC`` (bench ``hazards``)
     - 127 cycles
     - 64 cycles
   * - sign-off verdict
     - PASS
     - PASS

The fourth lane costs about 2,200 cells at synthesis, and the higher hold
margins about 2,000 more after routing. Setup lost 5.5 ps, all of it on the
``hresetn`` input path whose delay is set by the bus budget. The power hardly
moved, because the SRAMs (41.7 mW) dominate it and the workload's transform
does not use the fourth lane.

Not checked in this run: the bench cases added for DR-21 to DR-23 came after
this commit, and the release run is the first whole run with them.
