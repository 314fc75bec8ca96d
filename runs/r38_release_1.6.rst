Run 38: release 1.6, both grades from a clean checkout
======================================================

A clean clone of ``de7caba`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``: synthesis and layout of both grades with release
1.6's flow (SRAM clock gates fed two tree levels above the register leaves,
no scan-input hold repair on global routes, a routed repair that pads only
what misses its 5 ps margin), release 1.2's final database for the
``[frozen]`` drop-in, the hand-off views, the whole sign-off command on each
configuration and the project's checks on each final database. Both
configurations gave SIGNOFF PASS (29 checks; ``record`` wrote the figures to
``runs/signoff.csv``), the project's checks passed on both databases, and
the call ended with "make signoff: both grades passed".

::

    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1465 to 1466 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,853 cells added, at most 2,400: PASS
    SIGNOFF PASS vdsp_cluster_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1465 to 1466 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,897 cells added, at most 2,300: PASS
    make signoff: both grades passed

On the same databases ``make sram-power``, ``make hold-analysis``, ``make
hold-loads``, ``make cell-growth``, ``make model-diff`` (against release
1.4's views) and ``make abstract-compare`` (against release 1.2's) ran
afterwards, and a session of the timer read the gates' hazards with the
sign-off parasitics, one corner a session. Power, the IR drop and the paths
through the SRAMs rest on the typical-only SRAM views and are estimates.

Before and after
----------------

Release 1.4's figures are run 25's, and its SRAM clock pins run 36's.

.. list-table:: Release 1.6 against release 1.4
   :header-rows: 1

   * - Figure
     - 1.4, 800 (run 25)
     - 1.6, 800
     - 1.4, 900 (run 25)
     - 1.6, 900
   * - Setup, SS, ``func`` / ``shift``
     - +29.4 / +935.9 ps
     - +13.4 / +910.5 ps
     - +16.6 / +922.7 ps
     - +29.2 / +929.0 ps
   * - Setup, TT and FF, ``func``
     - +62.0, +79.5 ps
     - +52.3, +72.6 ps
     - +54.0, +73.9 ps
     - +60.3, +77.1 ps
   * - Hold, FF, ``func`` and ``shift``
     - +3.7 ps
     - +2.7 ps
     - +4.1 ps
     - +3.4 ps
   * - Hold, SS, ``func`` and ``shift``
     - +20.3 ps
     - +20.4 ps
     - +18.4 ps
     - +16.2 ps
   * - ``power_mw``
     - 57.62
     - 47.24
     - 64.97
     - 53.04
   * - Power by group: SRAMs, of it their clock pins
     - 41.73, 23.67
     - 31.30, 13.25
     - 46.75, 26.63 (every cycle)
     - 35.01, 14.90
   * - Clock tree (with the SRAM gates and buffers), registers
     - 3.08, 7.45
     - 3.16, 7.46
     - 3.70, 8.40
     - 3.36, 8.48
   * - Hold and timing-repair buffers, logic
     - 0.26, 1.32, 3.72
     - 0.21, 1.36, 3.69
     - 0.23, 1.61, 4.21
     - 0.18, 1.65, 4.29
   * - Standard cells (``placed_cells``)
     - 65,138
     - 64,183 (goal 64,800)
     - 65,749
     - 64,871 (goal 65,500)
   * - Synthesized cells, clock tree cells
     - 55,253, 791
     - 55,441, 627
     - 55,689, 642
     - 55,981, 671
   * - Timing-repair buffers, port buffers, scan-enable tree
     - 4,765, 466, 546
     - 4,817, 467, 546
     - 5,111, 468, 546
     - 4,924, 469, 546
   * - Clock gates: slots, SRAMs
     - 38, 0
     - 38, 11
     - 38, 0
     - 38, 11
   * - Hold-repair cells (``make cell-growth``)
     - 3,046
     - 1,853 (goal 2,400)
     - 2,772
     - 1,897 (goal 2,300)
   * - Cell area, SLVT share
     - 10,170 um2, 3.3%
     - 10,135 um2, 2.7%
     - 10,244 um2, 4.7%
     - 10,192 um2, 6.9%
   * - Clock skew, sign-off; port-register skew; clock slew at TT
     - 28.0, 15.6, 33.3 ps
     - 31.0, 16.1, 37.8 ps
     - 33.3, 20.8, 33.7 ps
     - 46.8, 28.6, 32.3 ps
   * - Skew and insertion, target check, flops and SRAM pins (SS, no derates)
     - 43.6, 274.9 ps
     - 31.6, 265.7 ps
     - 38.3, 270.0 ps
     - 49.5, 268.0 ps
   * - Static IR drop
     - 0.67%
     - 0.60%
     - 0.78%
     - 0.76%
   * - Rule report (trunk segments below M6, unpadded cells, reserved-track wires); trunk nets
     - 0, 0, 0; 165
     - 0, 0, 0; 175
     - 0, 0, 0
     - 0, 0, 0; 184
   * - ``[frozen]`` against release 1.2 (ports, pins, pin order, outline, M8, M9)
     - 0 changes each
     - 0 changes each
     - 0 changes each
     - 0 changes each

The power falls by 10.39 mW on the product and 11.93 mW on the grade, close
to what run 36 derived (10.42 and about 11.7 mW at the clock pins alone). The
SRAM clock pins draw 13.250 and 14.895 mW, against 13.249 and 14.892 mW for a
clock that runs exactly in the cycles with the chip enable high (``make
sram-power``), so the gates cost nothing at the pins, and the gates and their
buffers sit in the clock-tree group (3.16 and 3.36 mW).

SRAM gates
----------

The hazards of the plan, read on each grade's final database with the
sign-off parasitics, one corner a session (SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - Hazard
     - Limit
     - 800 MHz product
     - 900 MHz grade
   * - Setup of a gate's enable at the gate's clock pin, worst of 11, SS
     - met
     - +749.9 ps
     - +658.7 ps
   * - Macro clock-pin slew, worst of 11, SS / TT / FF
     - 60 ps at TT (``clocks``), 227 ps (Liberty)
     - 26.3 / 18.7 / 14.8 ps
     - 25.8 / 18.2 / 14.3 ps
   * - Hold at the macros' input pins, worst, FF / TT / SS
     - met
     - +9.6 / +32.3 / +70.2 ps
     - +15.0 / +40.7 / +83.0 ps
   * - Macro clock pins against flops, target check (SS, no derates)
     - within the 80 ps skew
     - 246.5 to 259.7 ps, flops 234.2 to 265.7 ps
     - 218.5 to 235.7 ps, flops 221.9 to 268.0 ps
   * - Gate-to-buffer nets routed as trunks
     - on M6 and M7
     - 11 of 11 (175 trunk nets, 0 segments below M6)
     - 11 of 11 (184 trunk nets, 0 segments below M6)

On the grade the macro pins arrive early, at the low end of the flops'
spread, and set its skew (49.5 ps by the target check, 46.8 ps by sign-off,
against 38.3 and 33.3 ps in release 1.4). The same two levels above the
leaves are shorter in the grade's tree than in the product's.

Hold cells
----------

.. list-table:: Hold-repair cells by what their chain drives (``make hold-loads``)
   :header-rows: 1

   * - Load
     - 1.6, 800
     - 1.6, 900
   * - scan input
     - 253
     - 493
   * - flop D
     - 806
     - 849
   * - logic
     - 675
     - 461
   * - SRAM pin (product: and 6 more that also drive a hold cell)
     - 93
     - 78
   * - spare flop SI
     - 20
     - 16
   * - all
     - 1,853
     - 1,897

``make hold-analysis`` on the product's database (fast corner, sign-off
parasitics) puts each cell on the worst hold path through it and counts the
cells that the path still needs:

.. list-table:: Cells (needed in either mode), product, by the stage that added them
   :header-rows: 1

   * - Stage
     - Cells
     - of them on scan inputs
     - on SRAM-pin paths
   * - ``4_2_repair``, placement estimate, 5 ps
     - 847 (751)
     - 11 (11)
     - 478 (389)
   * - ``4_cts``, shift mode, placement estimate, 5 ps
     - 437 (428)
     - 0
     - 58 (50)
   * - ``5_1_grt``, global routes, 5 ps, scan inputs left out
     - 310 (221)
     - 3 (2)
     - 156 (117)
   * - ``5_4_hold_func``, extracted wires, 5 ps, only what misses
     - 259 (190)
     - 259 (190)
     - 0
   * - ``5_5_hold_shift``
     - 0
     - 0
     - 0

Against run 33's table of release 1.4, the repair on global routes adds 310
cells instead of 1,294, and the scan inputs hold 273 cells by path (203 of
them needed) instead of 1,228 (126). The cells on SRAM-pin paths fell from
1,111 to 692 (556 needed), because the macro pins now arrive with the flops
instead of after them. On the product's database the layout's own extraction
reads endpoint hold slack 0.8 ps above sign-off at the median and 3.2 ps at
the 95th percentile, so the routed margin of 5 ps covers the residual that
run 37 met. On the grade's database the same analysis puts 509 cells on scan-input
paths (440 needed, release 1.4: 1,472 and 365), 447 on SRAM-pin paths (257,
release 1.4: 677 and 597) and 1,897 in all (1,417 needed in either mode,
release 1.4: 1,508). The routed repair added 464 cells on the grade's scan
inputs (400 needed) against 259 (190) on the product's. The cause of that
difference was not traced.

Not run or not checked
----------------------

- The grade's power analysis of release 1.4 was not run. Its clock-pin figure
  (26.63 mW) is the model's energy at every cycle of the grade's workload.
- The mutant check drew no mutant of an SRAM gate (``tb/README.rst``).
- The hazards table comes from sessions of the layout tool on the sign-off
  parasitics, not from the sign-off command, which passed its own timing,
  ``clocks`` and ``electrical`` checks on both databases.

Runs 39 and 40: the release runs
--------------------------------

The record of run 38 is commit ``ba05581``. On that commit, in run 38's
checkout and build, ``signoff run signoff/vdsp_cluster.toml --release`` (run
39) and ``signoff run signoff/vdsp_cluster_900.toml --release`` (run 40) each
compared the lock, the frozen drop-in and the record:

::

    run 39:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 547 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 40:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 502 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed.
