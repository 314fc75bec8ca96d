Run 33: hold analysis of release 1.4
=====================================

Release 1.4's records left one question open: how many of the hold-repair
cells on scan inputs sign-off needs (1,228 of the product's 3,046 cells and
1,472 of the grade's 2,772 delay a path to a scan input). This run answers it,
and finds where those cells come from. Its figures were made with the scripts
of the commit that adds this record (``make hold-analysis`` with the table by
stage, ``scripts/hold_report.py --stage``).

What was run
------------

- ``make hold-analysis HOLD_DB=<run 25>/layout/6_final.odb
  HOLD_SPEF_DIR=<run 26's sign-off folder>/parasitics`` for the product, and
  the same with ``GRADE=900`` on the grade's final database and run 27's
  parasitics. Runs 26 and 27 are ``--release`` runs on run 25's databases, so
  their parasitics belong to them. Five sessions each, one mode and one
  corner a session, as in run 11 (``runs/r11_hold_analysis.rst``), which
  also defines "needed": the worst hold path through the cell, at the fast
  corner on sign-off's parasitics, would miss hold without the delay that the
  repair cells on it add.
- The new table counts each repair cell by the first stage DEF of run 25's
  layout that holds it (``4_2_repair``, ``4_cts``, ``5_1_grt``,
  ``5_4_hold_func``, ``5_5_hold_shift``).
- Not run: a layout that changes the repair; this run reads release 1.4 and
  changes nothing in it.

Hold-repair cells by the path that they delay
---------------------------------------------

.. list-table:: Cells (needed at sign-off), fast corner, sign-off parasitics
   :header-rows: 1

   * - Path delayed
     - Release 1.2, run 13
     - Release 1.3, run 17
     - 1.4 product, run 25
     - 1.4 grade, run 25
   * - scan input
     - 1,755 (176)
     - 1,597 (161)
     - 1,228 (126)
     - 1,472 (365)
   * - flop to flop
     - 20 (0)
     - 14 (0)
     - 8 (0)
     - 53 (15)
   * - SRAM pins
     - 777 (701)
     - 1,031 (1,010)
     - 1,111 (1,082)
     - 677 (597)
   * - port registers
     - 336 (316)
     - 321 (268)
     - 369 (310)
     - 243 (204)
   * - crossings (shift mode)
     - 348 (all)
     - 369 (all)
     - 330 (all)
     - 327 (all)
   * - all
     - 3,236
     - 3,332
     - 3,046 (1,848)
     - 2,772 (1,508)

Release 1.3's total is the sum of its rows in ``runs/r17_grade_900.rst``.

Hold-repair cells by the stage that added them
----------------------------------------------

.. list-table:: Cells (needed in either mode), by path delayed
   :header-rows: 1

   * - Stage
     - Product: cells (needed)
     - of them on scan inputs
     - Grade: cells (needed)
     - of them on scan inputs
   * - ``4_2_repair``: after the tree, functional mode, placement estimate, 5 ps
     - 1,327 (1,269)
     - 4 (4)
     - 853 (765)
     - 32 (29)
   * - ``4_cts``: shift mode, placement estimate, 5 ps
     - 425 (418)
     - 0
     - 395 (384)
     - 0
   * - ``5_1_grt``: on global routes, 5 ps
     - 1,294 (161)
     - 1,224 (122)
     - 1,524 (359)
     - 1,440 (336)
   * - ``5_4_hold_func``, ``5_5_hold_shift``: on extracted wires, 2 ps
     - 0
     - 0
     - 0
     - 0

Other figures of the run (percentiles, ps; product / grade): the hold slack
of the paths through the repair cells at FF has its median at +23.5 / +21.2,
and without their delay at -0.8 / +1.8. On the 10,873 / 10,797 endpoints
within 30 ps at sign-off, the placement estimate reads hold slack +0.7 / +0.7
ps above sign-off at the median and the layout's own extraction +0.6 / +0.6.
Of the timing-repair buffers (4,765 / 5,111), all but 16 / 6 lie on a timed
path, and the worst setup slack through one is 51.8 / 46.9 ps.

Findings
--------

- Nine in ten scan-input hold cells are still not needed at sign-off on the
  product (1,102 of 1,228), and three in four on the grade (1,107 of 1,472).
- They do not come from the routed repair. ``leave_scan_input_hold`` is
  called only by the repairs on the placement estimate (``4_2_repair`` and
  the shift-mode repair of ``4_cts``); the repair on global routes
  (``5_1_grt``, ``flow/global_route.tcl``) still repairs scan inputs, to its
  5 ps margin, and put in 1,224 and 1,440 of them. The routed repair found
  nothing left to do (its stages added no cell). Release 1.4's records said
  that the repairs before routing leave scan inputs to the routed repair;
  that holds for the repairs on the placement estimate only.
- The global-route estimate reads the short scan links' hold lower than
  sign-off does, as run 13 found on release 1.2: of the cells that it put on
  scan inputs, 122 (product) and 336 (grade) are needed. Leaving scan inputs out of the repair on global routes as well
  would leave them to the routed repair, as intended, and would likely spare
  about 1,100 cells in each grade. That changes placement and routing, so it
  belongs to a release with new layouts, not to release 1.5, which is made in
  metal on release 1.4's base layers.
- The SRAM-pin and port-register cells are mostly needed (97% and 84% on the
  product), as in releases 1.2 and 1.3.
