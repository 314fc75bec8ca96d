Runs 12 to 15: release 1.2
==========================

Release 1.2 is a new implementation of release 1.1's function from its RTL,
made to replace 1.1 in all eight copies at the chip. Its flow carries the
fixes that run 11 (``runs/r11_hold_analysis.rst``) supports, all in one run:

- hold repair before routing to a margin of 5 ps, not 24, and no extra
  margin on the shift-mode ``hclk``-to-``clk`` paths (``flow/settings.tcl``);
- a last hold repair on the routed design in each mode, on the layout's own
  extraction, to 2 ps (stages ``5_4_hold_func`` and ``5_5_hold_shift``,
  ``flow/routed_repair.tcl`` with the router's command in
  ``tools/routed_repair.tcl``);
- the scan-enable tree's buffers held from every repair after placement
  (``hold_scan_enable_tree`` in ``flow/closing.tcl``).

The RTL, the constraints, the bench and the rest of the flow are release
1.1's. The sign-off configuration gained the ``[frozen]`` table against 1.1's
final database (rebuilt by ``make release-1.1``) and the goals of release
1.2: at most 65,500 placed cells, 10,300 um2 of cell area and 57.77 mW, and
``bench_fft_cycles`` of exactly 3,116.

Run 12: the first run, pins placed anew
---------------------------------------

The work tree whose flow was then committed as ``f964fed`` and whose
sign-off configuration held the ``[frozen]`` table and goals later committed
in ``92021a0``; ``make layout THREADS=8`` and a whole ``signoff run``. The layout took the stages as planned: 3,321 hold-repair
cells, 64,526 standard cells, and on the layout's extraction hold +5.8 ps
and setup +26.5 ps after routing, so the routed repair found nothing to do.
The sign-off run failed three checks:

::

    FAIL  structure    6 of 7 items passed
            fail listed: 3 [[allow]] names that match no finding: unread_input haddr[0], unread_input haddr[1], unread_input hsize
    FAIL  frozen       4 of 6 items passed
            fail pins: 516 changes: bundle_data[0] (was M5 47.136 158.316 47.16 158.4, is M5 98.784 158.316 98.808 158.4), ...
            fail pin_order: 456 changes: ...
    FAIL  record       17 of 19 items passed
            fail cell_area_um2: 10120, recorded as 10535 (within 211)
            fail wire_length_um: 5.6147e+05, recorded as 5.8925e+05 (within 1.18e+04)
    SIGNOFF FAIL vdsp_cluster (not signed off): 27 passed; failed: structure, frozen, record

- The configuration still listed ``hsize`` and ``haddr[1:0]`` as unread,
  as release 1.0's did; 1.1's ECO configuration had dropped them. Fixed in
  ``7b5874b``.
- The pin placer placed 516 of the 590 signal pins elsewhere, because the
  netlist had changed, which breaks the drop-in. The floorplan now places
  every signal pin from ``flow/pins_release_1.1.tcl``, which
  ``scripts/pin_freeze.py`` writes from 1.1's final DEF (``ce3e9f7``).
- The record moved as intended (cell area -4.0%, wire length -4.7%).

Its other figures: setup +27.1 ps and hold +5.9 ps (FF) and +20.4 ps (SS) at
sign-off, 10,119.8 um2 of cells, 57.57 mW; the goals passed.

Run 13: pins of release 1.1
---------------------------

The content of commit ``92021a0``, ``make layout THREADS=8``, a whole ``signoff run``
(``--out`` a folder of its own), ``make checks``, ``make handoff``,
``make model-diff``, ``make model-compare``, ``make hold-analysis`` on its
parasitics and ``make power-groups``. Every check of the sign-off command
passed but the record, which release 1.2 renews (run 14):

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): rtl/sync_cell.sv:11: ...
            note: survivor 111 (control): rtl/cdc_fifo.sv:111: '~read_reset_sync' inverted, ...
    FAIL  record       17 of 19 items passed
            fail cell_area_um2: 10110, recorded as 10535 (within 211)
            fail wire_length_um: 5.673e+05, recorded as 5.8925e+05 (within 1.18e+04)
    SIGNOFF FAIL vdsp_cluster (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` items, each against release 1.1's final DEF:

::

    ports      0 changes
    pins       0 changes
    pin_order  0 changes
    outline    0 changes
    layer/M8   0 changes
    layer/M9   0 changes

The project's checks on its database (the floorplan and scan check now also
runs on the final database and judges the scan-enable tree's bound; on
release 1.1's final DEF it fails, ``FAIL: scan-enable net scan_enable_0_203
drives 42 loads, over the bound of 24`` and 18 more nets; ``make
check-cell-growth`` fails there too, with 8,265 hold cells):

::

    scan shift: PASS, 8 chains of 1458 to 1458 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    targets: PASS
    scan enable: 552 nets reach 11664 scan flops, at most 23 loads a net (bound 24)
    floorplan check: passed
    hold repair: 3,236 cells added, at most 4,100: PASS
    rule report: PASS

Before and after
----------------

Run 10 is release 1.1; run 13 is release 1.2. Sign-off figures unless the
row says otherwise; power and SRAM paths rest on the typical-only SRAM views
and are estimates.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Run 10 (1.1)
     - Run 13 (1.2)
   * - Standard cells
     - 69,945
     - 64,535
   * - Hold-repair cells (``make cell-growth``)
     - 8,265
     - 3,236
   * - Timing-repair buffers
     - 5,075
     - 4,641
   * - Setup repair, rebuilt logic
     - 560
     - 615
   * - Clock tree cells
     - 658
     - 640
   * - Scan-enable tree buffers
     - 393 (153 removed by the setup repair)
     - 546 (all kept)
   * - Port buffers
     - 460
     - 469
   * - Hold at FF before repair, placement estimate, ``func`` (worst, total)
     - -61.7 ps, -6,654.6 ps
     - -66.3 ps, -5,992.9 ps
   * - Hold at FF before repair, placement estimate, ``shift``
     - -104.8 ps, -2,837.1 ps
     - -113.5 ps, -3,436.4 ps
   * - Setup, SS, ``func`` / ``shift``
     - +16.6 / +924.0 ps
     - +20.7 / +928.2 ps
   * - Setup, FF, ``func``
     - +74.7 ps
     - +73.7 ps
   * - Hold, FF, ``func`` and ``shift``
     - +17.3 ps
     - +5.2 ps
   * - Hold, SS, ``func`` and ``shift``
     - +51.2 ps
     - +22.5 ps
   * - Power (estimate)
     - 57.77 mW
     - 57.47 mW
   * - Cell area
     - 10,536.4 um2
     - 10,109.8 um2
   * - Utilization, routed
     - 48.8%
     - 47.3%
   * - Wire length
     - 590,966 um
     - 567,297 um
   * - Vias
     - 839,755
     - 797,185
   * - Clock skew, sign-off (``clk``)
     - 28.7 ps
     - 32.9 ps
   * - Clock skew and insertion delay, target check (SS, no derates)
     - 31.5 ps, 264.1 ps
     - 36.9 ps, 265.1 ps
   * - Mean clock arrival, sign-off (``clk``, SS)
     - 237.0 ps
     - 237.8 ps
   * - Port-register skew, clock slew
     - 18.4 ps, 35.9 ps
     - 18.2 ps, 35.5 ps
   * - SLVT share
     - 2.0%
     - 2.5%
   * - Static IR drop (estimate)
     - 0.68%
     - 0.71%
   * - Rule report (trunks below M6, unpadded cells, reserved-track wires)
     - 0, 0, 0
     - 0, 0, 0
   * - ``bench_fft_cycles``
     - 3,116
     - 3,116

Hold-repair cells by class, as ``make hold-analysis`` draws them (run 10's
table is in run 11's record):

.. list-table:: Hold-repair cells by class
   :header-rows: 1

   * - Path delayed
     - Run 10 (1.1)
     - Run 13 (1.2)
   * - scan input
     - 6,338 (339 needed at sign-off)
     - 1,755 (176 needed)
   * - flop to flop
     - 43 (none needed)
     - 20 (none needed)
   * - SRAM pins
     - 1,033 (970 needed)
     - 777 (701 needed)
   * - port registers
     - 480 (350 needed)
     - 336 (316 needed)
   * - crossings (shift mode)
     - 371 (all needed)
     - 348 (all needed)

.. list-table:: Release 1.2 (run 13): hold-repair cells by the worst hold path through each, fast corner, sign-off parasitics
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
     - 1,755
     - 0
     - 0
     - 176
     - 1,579
     - 0
     - 1,736
     - 19
   * - flop to flop
     - 20
     - 0
     - 0
     - 0
     - 20
     - 0
     - 20
     - 0
   * - SRAM pins
     - 777
     - 0
     - 0
     - 701
     - 76
     - 0
     - 777
     - 0
   * - port registers
     - 336
     - 0
     - 0
     - 316
     - 20
     - 0
     - 0
     - 336
   * - crossings
     - 348
     - 0
     - 348
     - 0
     - 0
     - 0
     - 348
     - 0
   * - all
     - 3,236
     - 0
     - 348
     - 1,193
     - 1,695
     - 0
     - 2,881
     - 355

.. list-table:: Functional mode: paths through the hold-repair cells, ps
   :header-rows: 1

   * - Figure
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - hold slack of the path
     - +13.1
     - +18.6
     - +23.5
     - +28.3
     - +123.9
   * - delay of the repair cells on it
     - +15.3
     - +16.8
     - +20.0
     - +35.5
     - +74.0
   * - slack without them
     - -32.9
     - -11.1
     - +4.6
     - +9.4
     - +37.8


.. list-table:: Functional mode, fast corner: endpoint hold slack less sign-off's, ps
   :header-rows: 1

   * - Parasitics
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - placement estimate, all endpoints (23,966)
     - -3.2
     - -0.2
     - +0.7
     - +2.1
     - +6.4
   * - placement estimate, endpoints under 30 ps at sign-off (10,691)
     - -2.9
     - -0.1
     - +0.7
     - +2.0
     - +5.5
   * - layout's extraction, all endpoints (23,966)
     - +0.0
     - +0.5
     - +0.9
     - +1.5
     - +2.9
   * - layout's extraction, endpoints under 30 ps at sign-off (10,691)
     - -0.2
     - +0.3
     - +0.7
     - +1.1
     - +2.1

.. list-table:: Placement estimate less sign-off, by part of the path, ps
   :header-rows: 1

   * - Part
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - capture clock arrival (23,225 register starts)
     - -4.7
     - -2.1
     - -0.6
     - +1.3
     - +3.0
   * - launch clock arrival
     - -3.5
     - -1.4
     - -0.3
     - +1.4
     - +2.8
   * - data path, launch to endpoint
     - -2.0
     - -0.1
     - +0.4
     - +1.0
     - +3.9
   * - clock reconvergence credit
     - -0.3
     - -0.2
     - -0.1
     - -0.0
     - +0.3


Power by group:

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

.. list-table:: Power by group, release 1.2 (run 13)
   :header-rows: 1

   * - Group
     - Instances
     - mW
     - Share
   * - Clock tree
     - 678
     - 3.00
     - 5.2%
   * - SRAMs
     - 11
     - 41.73
     - 72.6%
   * - Registers
     - 11,665
     - 7.44
     - 13.0%
   * - Repair buffers, hold
     - 3,236
     - 0.21
     - 0.4%
   * - Repair buffers, timing and slew
     - 4,696
     - 1.37
     - 2.4%
   * - Logic
     - 44,260
     - 3.71
     - 6.5%
   * - All
     - 64,546
     - 57.47
     - 100.0%

Findings
--------

- The hold cells fell from 8,265 to 3,236, the standard cells from 69,945 to
  64,535 and the cell area by 4.0%, with setup 4.1 ps better and hold at FF
  5.2 ps above the check where it was 17.3.
- The repair on global routes (``5_1_grt``) put 1,090 of the 3,236 cells in,
  and most of the 1,755 scan-input cells are still not needed at sign-off
  (1,579 by the table above): the global-route estimate reads the scan links'
  hold lower than sign-off does. The routed repair added no cell in either
  mode. A later release could leave hold on global routes to the routed
  repair; the goals of this one are met, so no third run was made.
- Port arcs changed with the new placement, within the port budgets (see
  *Grundyism-VDSP cluster integration notes*, Release 1.2).
- The power changed little: the hold cells drew 0.41 mW in release 1.1.
- Every slot keeps its clock gate. The final database holds 38 clock gates
  (``ICGx1``) from the RTL's ``clock_gate`` wrappers, as release 1.1 does,
  and the sign-off command's equivalence checks take them as enables.

Runs 14 and 15: the release
---------------------------

Run 14: a clean checkout of ``b1a06cb`` beside the lock, its ``build/``
linked to an empty folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
It built release 1.1's final database from ``2a25be4`` (``make
release-1.1``), release 1.2's layout (its final DEF byte-identical to run
13's), the views, and ran the whole sign-off command and the project's
checks:

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1458 to 1458 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    targets: PASS
    floorplan check: passed
    hold repair: 3,236 cells added, at most 4,100: PASS
    checks: PASS

Its ``runs/signoff.csv`` was committed as ``eb1743a``, the release commit of
release 1.2.

Run 15: in the same checkout, moved to ``eb1743a`` (only the record file
changed, so nothing was built again), ``signoff run
signoff/vdsp_cluster.toml --release``:

::

    PASS  frozen       6 of 6 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 1619 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of runs 14 and 15 equal run 13's.
