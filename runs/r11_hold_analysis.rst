Run 11: hold and repair-buffer analysis of release 1.1
=======================================================

Release 1.1's final database holds 69,945 standard cells for 55,310
synthesized ones; ``make cell-growth`` puts 8,265 of the growth in hold repair
and 5,075 in timing-repair buffers. This record asks where they come from,
before any change to the flow. Its figures are those of run 11, made with
the scripts of commit ``e233f02``.

What was run
------------

- ``make release-1.1`` built 1.1's final database from commit ``2a25be4`` in
  ``build/release-1.1`` at 8 threads. The DEF and the database are
  byte-identical to run 10's (sha256 ``c55ace68...`` and ``880f7f7e...``), so
  run 10's sign-off parasitics belong to it.
- ``make hold-analysis HOLD_DB=build/release-1.1/build/eco1/layout/7_final.odb
  HOLD_SPEF_DIR=<run 10's sign-off folder>/parasitics``: five sessions of
  ``scripts/hold_analysis.tcl``, each with one mode and one corner, and
  ``scripts/hold_report.py``, which wrote the tables below. The
  parasitics are run 10's; a sign-off run of 1.1's ECO configuration in
  ``build/release-1.1`` (``--only parasitics``) writes them again.
- ``make buffer-trial THREADS=4 BUFFER_TRIAL_DB=build/release-1.1/build/eco1/layout/7_final.odb``
  (``scripts/buffer_trial.tcl``, the trial below).
- ``make power-groups POWER_RUN=<run 10's sign-off folder>``.
- The stage databases of run 10 (``build/layout``) for the counts by stage.

A cell "is needed" in a mode when the worst hold path through it at the fast
corner, on sign-off's parasitics, would miss hold without the delay that the
repair cells on that path add. That leaves out the load that the cells put on
the net before them, and a path that is not the worst one through a cell, so
it is an estimate by path, not a trial of taking cells out.

Where the hold cells are
------------------------

The repair put 7,213 hold cells in at ``4_2_repair`` (functional mode, on
the placement estimate, before repair: worst -61.7 ps, total -6,654.6 ps at
the fast corner), 423 at ``4_cts`` (shift mode; worst -104.8 ps, total
-2,837.1 ps) and 629 at ``5_1_grt`` (global routes; worst +9.6 ps before
repair, below the 24 ps margin), each to a margin of 24 ps, and 12 ps more on
the shift-mode ``hclk``-to-``clk`` paths.

.. list-table:: Hold-repair cells by the worst hold path through each, fast corner, sign-off parasitics
   :header-rows: 1

   * - Path delayed
     - Cells
     - Needed: func only
     - Needed: shift only
     - Needed: both
     - Needed: neither
     - Same clock leaf
     - Other leaves
     - Port or none
   * - scan input
     - 6,338
     - 0
     - 0
     - 339
     - 5,999
     - 697
     - 5,619
     - 22
   * - flop to flop
     - 43
     - 0
     - 0
     - 0
     - 43
     - 0
     - 43
     - 0
   * - SRAM pins
     - 1,033
     - 0
     - 0
     - 970
     - 63
     - 0
     - 1,033
     - 0
   * - port registers
     - 480
     - 0
     - 0
     - 350
     - 130
     - 0
     - 0
     - 480
   * - crossings
     - 371
     - 0
     - 371
     - 0
     - 0
     - 0
     - 371
     - 0
   * - all
     - 8,265
     - 0
     - 371
     - 1,659
     - 6,235
     - 697
     - 7,066
     - 502

.. list-table:: Functional mode: paths through the hold-repair cells, ps
   :header-rows: 1

   * - Figure
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - hold slack of the path
     - +22.4
     - +27.4
     - +32.0
     - +35.5
     - +43.4
   * - delay of the repair cells on it
     - +14.9
     - +17.0
     - +19.9
     - +28.0
     - +60.5
   * - slack without them
     - -26.9
     - +2.9
     - +12.1
     - +18.1
     - +23.6


Findings:

- 6,338 of the 8,265 cells (77%) delay a scan input from the previous flop of
  its chain, and 5,999 of those are not needed at sign-off: the path passes
  hold without them. They exist because of the margin. Scan inputs are timed
  in both modes (the flop's library view checks ``SI`` whatever ``SE`` holds),
  so the functional repair at ``4_2_repair`` put most of them in.
- Only 697 of the scan-input cells delay links within one clock leaf; the
  other 5,619 span two leaves, where the estimate's error in the clock wires
  (below) is largest.
- The SRAM input pins (970 of 1,033 needed) and the port registers (350 of
  480) need their cells at sign-off. The 371 cells on ``hclk``-to-``clk``
  paths are needed in shift mode only, where both clocks pulse in phase.
- At the median, a path through a hold cell ends 32 ps above the hold check
  at sign-off, 24 ps more than the 8 ps hold uncertainty asks for.

Estimate and extraction against sign-off
----------------------------------------

.. list-table:: Functional mode, fast corner: endpoint hold slack less sign-off's, ps
   :header-rows: 1

   * - Parasitics
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - placement estimate, all endpoints (23,966)
     - -4.3
     - -0.2
     - +0.7
     - +2.5
     - +9.0
   * - placement estimate, endpoints under 30 ps at sign-off (6,357)
     - -1.4
     - +0.2
     - +1.1
     - +3.7
     - +10.7
   * - layout's extraction, all endpoints (23,966)
     - +0.0
     - +0.5
     - +0.9
     - +1.6
     - +3.5
   * - layout's extraction, endpoints under 30 ps at sign-off (6,357)
     - -0.2
     - +0.3
     - +0.7
     - +1.1
     - +1.9

.. list-table:: Placement estimate less sign-off, by part of the path, ps
   :header-rows: 1

   * - Part
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - capture clock arrival (23,176 register starts)
     - -11.2
     - -6.7
     - -4.8
     - -2.6
     - -0.6
   * - launch clock arrival
     - -8.2
     - -5.2
     - -3.8
     - -2.1
     - -0.2
   * - data path, launch to endpoint
     - -3.6
     - -0.4
     - +0.3
     - +1.0
     - +3.9
   * - clock reconvergence credit
     - -0.5
     - -0.5
     - +0.3
     - +0.6
     - +1.3


The placement estimate reads the endpoints' hold slack 0.7 ps above
sign-off's at the median, and 9.0 ps above it at the 95th percentile (10.7
ps for the endpoints within 30 ps of the check). The split by part of the
path shows where: the estimate puts the capture clock 4.8 ps early at the
median and the launch clock 3.8 ps early, so the clock wires, which it prices
short, make the difference, most of all where launch and capture sit on
different leaves; the data path's own wires differ by 0.3 ps. The corner and
derate settings add nothing: the constraints carry the same 5% derates into
the flow as into sign-off, and the flow's session with both corners loaded
read the same fast-corner hold slack as a session with one corner at the
median endpoint (109 of 23,966 endpoints, most of them ports, differ by more
than 1 ps).

The layout's own extraction reads within 1.9 ps of sign-off's at the 95th
percentile of the endpoints within 30 ps of the check. Hold repaired on it
needs a margin of 2 ps, not 24.

Timing-repair buffers
---------------------

The cells named ``rebuffer*`` come from the timing-driven global placement,
which buffers and sizes the netlist twice as it places it (5,368 in run 10's
``3_place``); the setup repair after the clock tree took 293 of them out, and
no later stage adds any. At sign-off none of them is on a path that is near
the setup check:

.. list-table:: Timing-repair buffers, slow corner, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Value
   * - buffers and inverters
     - 5,072
   * - on a timed path
     - 4,830
   * - with over 50 ps of setup slack through them
     - 4,830
   * - with over 100 ps of setup slack through them
     - 4,773
   * - with over 200 ps of setup slack through them
     - 3,932
   * - worst setup slack through one, ps
     - 53.4
   * - median setup slack through one, ps
     - 322.1
   * - median loads
     - 13
   * - masters
     - INVx1 1,475, BUFx3 1,019, INVx2 692, BUFx4 400, BUFx2 397, BUFx5 301

Whether the routed design still needs them was tried on the final database
(``scripts/buffer_trial.tcl``, functional mode, placement estimate): the
2,355 buffers among them were taken out (their 2,717 inverters stay, since an
inverter pair can't be taken out alone), which left 37,537 slew, load and
fan-out violations and a worst setup slack of -1,592 ps. The design repair
then put 1,796 buffers back and cleared every violation, and the setup repair
added 119 more to reach +15.3 ps, as before the trial (+15.2 ps). So about
1,900 of the 2,355 buffers are needed, for the limits on slew, load and
fan-out rather than for the setup paths, which run 53 ps or more above the
check through every one of them. The placement's buffering stays as it is.

Scan-enable tree
----------------

The tree is built at placement, 546 buffers that keep every net to 24 loads
or fewer. The repair after the clock tree took 153 of its buffers out: in
functional mode ``scan_en`` is held at 0, so the repair saw constant nets
with nothing to time. In run 10's final database 19 of its nets drive more
than 24 loads, up to 42. Shift signs off (the scan-enable paths have 47.7 ps
or more of hold slack at the fast corner), but the tree no longer keeps its
own bound.

Power by group
--------------

``make power-groups`` on run 10's sign-off run; the SRAMs carry the limits'
1.5 mW for each instance on top of their library view (an estimate, since
the SRAM has a typical view only).

.. list-table:: Power by group
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Share
   * - Clock tree
     - 696
     - 3.07
     - 5.3%
   * - SRAMs
     - 11
     - 41.73
     - 72.2%
   * - Registers
     - 11,665
     - 7.46
     - 12.9%
   * - Repair buffers, hold
     - 8,266
     - 0.41
     - 0.7%
   * - Repair buffers, timing and slew
     - 5,129
     - 1.38
     - 2.4%
   * - Logic
     - 44,189
     - 3.72
     - 6.4%
   * - All
     - 69,956
     - 57.77
     - 100.0%

The hold cells draw 0.41 mW, under 1% of the block.

What the analysis supports
--------------------------

Put into one run (run 12, ``runs/r12_release_1.2.rst``), each in the layout
settings with its reason:

- Hold repair before routing to a margin of 5 ps in place of 24, and none
  extra on the shift-mode ``hclk``-to-``clk`` paths. The 95th percentile of
  the estimate's residual is 9 ps; the endpoints beyond 5 ps are left to the
  next item.
- A last hold repair on the routed design, in each mode, on the layout's own
  extraction to a margin of 2 ps, the 95th percentile of its residual. Its new
  cells are placed and routed and the design extracted again.
- The scan-enable tree's buffers held from every repair after placement.

Not changed, with the reason:

- The stitching order: with the margin right, few scan-input paths need
  delay (339 cells at sign-off, against 6,338 put in).
- The clock tree: the SRAM pins and port registers need their cells at
  sign-off, but this analysis does not part the skew between leaves from the
  derates and the reconvergence credit on those paths, so it supports no tree
  setting.
- The placement's timing-driven buffering: the trial above shows that the
  routed design needs most of it.
