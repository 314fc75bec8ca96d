Run 53: release 1.8 built again, and its hold cells
===================================================

Runs 46 to 52 left the hold analysis of release 1.8 not run. This run builds
release 1.8 again from a clean clone on a replaced machine, compares the
result with the record of run 50, and reads where the hold repair put its
cells.

What was run
------------

- A clean clone of ``2c55685`` (release 1.8's build inputs, as ``83de2ea``),
  with ``build/`` linked to an empty folder, ran ``make signoff THREADS=8``
  in 49 minutes 42 seconds.
- ``make hold-loads`` and ``make hold-analysis`` on each grade's final
  database of that build, the analysis with the sign-off run's own FF and SS
  parasitics (five sessions, one mode and corner each, as in run 33,
  ``runs/r33_hold_analysis_1.4.rst``, which also defines "needed").
- Not run: a layout that changes the repair. This run changes nothing in
  release 1.8.

The build
---------

::

    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan shift: PASS, 8 chains of 1464 to 1465 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,683 cells added, at most 2,400: PASS
    checks: PASS
    SIGNOFF PASS vdsp_cluster_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan shift: PASS, 8 chains of 1464 to 1465 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,701 cells added, at most 2,300: PASS
    checks: PASS
    make signoff: both grades passed

Without ``--record`` the sign-off command compared this build with the
record of run 50 (``runs/signoff.csv``): ``record`` passed, 19 of 19 items,
on each grade. Each of the 17 figures of each grade in the record equals
this run's ``report.json`` to the record's rounding. The record holds no
checksum of the databases, so the final DEFs were not compared with run 50's
byte for byte.

Hold cells by load
------------------

.. list-table:: Hold-repair cells by what their chain drives (``make hold-loads``)
   :header-rows: 1

   * - Load
     - 1.6, 800 (run 38)
     - 1.8, 800
     - 1.6, 900 (run 38)
     - 1.8, 900
   * - scan input
     - 253
     - 255
     - 493
     - 353
   * - flop D
     - 806
     - 698
     - 849
     - 726
   * - logic
     - 675
     - 614
     - 461
     - 576
   * - SRAM pin
     - 93 (and 6 that also drive a hold cell)
     - 102 (and 1)
     - 78
     - 34
   * - spare flop SI
     - 20
     - 13
     - 16
     - 11
   * - hold cell and logic
     - none listed
     - none listed
     - none listed
     - 1
   * - all
     - 1,853
     - 1,683
     - 1,897
     - 1,701

Hold cells by path and stage
----------------------------

.. list-table:: Cells (needed at sign-off in either mode), fast corner, sign-off parasitics
   :header-rows: 1

   * - Path delayed
     - 1.8, 800
     - 1.8, 900
   * - scan input
     - 268 (187)
     - 364 (287)
   * - flop to flop
     - 25 (0)
     - 67 (16)
   * - SRAM pins
     - 640 (509)
     - 500 (358)
   * - port registers
     - 444 (369)
     - 454 (399)
   * - crossings (shift mode)
     - 306 (all)
     - 316 (all)
   * - all
     - 1,683 (1,371)
     - 1,701 (1,376)

.. list-table:: Cells (needed in either mode), by the stage that added them
   :header-rows: 1

   * - Stage
     - 1.6, 800 (run 38)
     - 1.8, 800
     - 1.8, 900
   * - ``4_2_repair``, placement estimate, 5 ps
     - 847 (751)
     - 834 (721)
     - 807 (670)
   * - ``4_cts``, shift mode, placement estimate, 5 ps
     - 437 (428)
     - 377 (344)
     - 369 (358)
   * - ``5_1_grt``, global routes, 5 ps, scan inputs left out
     - 310 (221)
     - 218 (126)
     - 201 (87)
   * - ``5_4_hold_func``, extracted wires, 5 ps, only what misses
     - 259 (190)
     - 254 (180)
     - 324 (261)
   * - ``5_5_hold_shift``
     - 0
     - 0
     - 0

Other figures (ps, product / grade):

- Paths through the repair cells, functional mode, FF: hold slack at the
  median +26.3 / +22.7, and without the cells' delay -4.3 / -3.5.
- Endpoint hold slack less sign-off's, all 24,028 endpoints: the layout's
  own extraction reads +0.8 / +0.8 at the median and +3.1 / +2.8 at the
  95th percentile; the placement estimate +0.6 / +0.6 and +6.9 / +8.9.
- On the grade the placement estimate puts clock arrivals earlier than
  sign-off: capture arrival -2.6 ps at the median and -11.0 ps at the 5th
  percentile (product -0.1 and -4.9).
- Timing-repair buffers and inverters: 4,648 / 4,555, of them 4,645 / 4,549
  on a timed path; worst setup slack through one 46.7 / 64.3, median 340.2 /
  251.9.

Findings
--------

- About four in five hold cells are needed at sign-off on both grades (1,371
  of 1,683 and 1,376 of 1,701). The 306 and 316 crossing cells are all
  needed in shift mode.
- The repair on global routes added fewer cells than in release 1.6 (218 and
  201, of them 126 and 87 needed), and the routed repair's margin of 5 ps is
  above the 95th percentile of the difference between the layout's
  extraction and sign-off on both grades.
- The grade's routed repair put 324 cells on scan inputs (261 needed)
  against the product's 254 (180), as in release 1.6 (464 against 259). The
  earlier clock arrivals of the grade's placement estimate are a likely part
  of it; the cause was not traced further.
- The scan links between branches of different slot gates, which run 37
  measured on release 1.6, were not measured one by one.
