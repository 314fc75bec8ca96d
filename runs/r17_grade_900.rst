Runs 17 to 20: the 900 MHz grade, release 1.3
=============================================

Run 16 (``runs/r16_grade_900_analysis.rst``) found that release 1.2's netlist,
placed with the product's settings at 1.111 ns, failed setup only at
placement, at five multiplier endpoints by 9.4 ps at most, and met it after
the clock tree. The one fix that it supports is synthesis at the grade's own
period. Everything else is the product's: the RTL, the bench, the
constraints (read with ``SPEED_GRADE=900``), the flow and its settings
(``flow/settings_900.tcl`` changes none of them and says why), the outline
and the pins.

Run 17: the grade's first run
-----------------------------

``make GRADE=900 THREADS=8 layout handoff`` on ``d3f5e07`` and a whole
``signoff run signoff/vdsp_cluster_900.toml``, then ``make GRADE=900
checks``, ``stage-groups``, ``hold-analysis``, ``power-groups``,
``cell-growth``, ``model-diff`` and ``model-compare``. Synthesis at
1.111 ns gave 55,689 cells (55,253 at 1.25 ns), 3.9% of them SLVT, and its
estimate met the period with 3 ps to spare. Placement read +2.5 ps, the
clock tree +18.6 ps, and global routing left no overflow (451 gcell edges
over the adjusted capacity, all with free tracks). Every check of the
sign-off command passed but the record, which had no row for the grade yet:

::

    PASS  frozen       6 of 6 items passed, 326 s
    PASS  slack        36 of 36 items passed, 725 s
    PASS  drc          3 of 3 items passed, 1497 s
    PASS  ir           2 of 2 items passed, 1551 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vdsp_cluster_900: run once with --record, and commit it
    SIGNOFF FAIL vdsp_cluster_900 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` items, each against release 1.2's final DEF: ports, pins,
pin_order, outline, layer/M8 and layer/M9, 0 changes each. The goals:
``placed_cells`` 65,363 (at most 68,000), ``cell_area_um2`` 10,179 (10,700),
``power_mw`` 64.739 (66), ``ir_drop_pct`` 0.756 (1), ``bench_fft_cycles``
3,116. The project's checks on the grade's database:

::

    scan shift: PASS, 8 chains of 1458 to 1458 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    clk-to-hclk delay bounds  <= 1111.0 ps  1 bounds, longest 1111.0 ps  PASS
    targets: PASS
    scan enable: 552 nets reach 11664 scan flops, at most 23 loads a net (bound 24)
    floorplan check: passed
    hold repair: 3,332 cells added, at most 4,100: PASS
    checks: PASS

The target check's new row holds every ``clk``-to-``hclk`` bound to one core
period, as the timer read the constraints. On the same database with the
800 MHz bound of 1.25 ns put back into a copy of the constraints it fails, as
its test in ``tests/test_check_targets.py`` does:

::

    clk-to-hclk delay bounds  <= 1111.0 ps  1 bounds, longest 1250.0 ps  FAIL  core period 1111.0 ps as the timer read it
    targets: FAIL (clk-to-hclk delay bounds)

The worst setup path at sign-off is ``hresetn`` into the request FIFO's
reset synchronizer, +22.9 ps at SS, under its 1.25 ns bound, which the core
period does not move. The worst core paths are a multiplier sum register at
+45.2 ps and the butterfly adders at +46.0 ps.

Stage groups
------------

Worst setup slack in ps at SS. Run 14 is release 1.2 at 1.25 ns; its routed
column is on run 18's sign-off parasitics of the same database.

.. list-table:: Worst slack by stage group
   :header-rows: 1

   * - Group
     - Run 14, placed
     - Run 14, sign-off
     - Run 17, placed
     - Run 17, clock tree
     - Run 17, sign-off
   * - butterfly adders, E7 and E8
     - +59.1
     - +57.1
     - +40.1
     - +45.2
     - +42.9
   * - multiply, E5 and E6
     - +78.3
     - +68.1
     - +2.5
     - +18.9
     - +45.1
   * - bundle register and ``bundle_ready``, E0
     - +96.5
     - +103.7
     - +28.1
     - +48.5
     - +54.3
   * - ``hresetn`` into the crossing reset synchronizers
     - +83.6
     - +20.0
     - +90.7
     - +18.6
     - +23.0
   * - block-exponent detector
     - +178.1
     - +112.5
     - +52.9
     - +119.1
     - +108.9
   * - output stream FIFO
     - +116.8
     - +158.1
     - +98.9
     - +108.5
     - +86.2
   * - input stream FIFO
     - +189.3
     - +180.9
     - +66.4
     - +131.2
     - +141.6
   * - slot pipeline, E1 onward
     - +227.1
     - +146.2
     - +79.3
     - +191.6
     - +200.0
   * - bank scheduler, E2 to E4
     - +258.1
     - +236.2
     - +176.5
     - +176.9
     - +185.6
   * - bus port registers, ``hclk``
     - +817.6
     - +835.4
     - +625.1
     - +612.5
     - +618.4
   * - bus port outputs, ``hclk``
     - +1137.5
     - +1080.6
     - +824.5
     - +788.4
     - +793.5
   * - crossings, ``clk`` to ``hclk``
     - +926.4
     - +684.3
     - +789.8
     - +537.7
     - +545.7
   * - crossings, ``hclk`` to ``clk``
     - +940.0
     - +766.4
     - +964.2
     - +751.4
     - +754.7

The routed column is the project's own timing of the final database on the
sign-off command's slow-corner parasitics (``make stage-groups``); its worst
figures are within 0.7 ps of the sign-off command's (+20.0 against +20.7 ps
in run 14, +23.0 against +22.9 ps in run 17).

Before and after
----------------

Sign-off figures unless the row says otherwise. Power, the IR drop and the
SRAM paths rest on the typical-only SRAM views and are estimates.

.. list-table:: Release 1.2 (run 14) against the 900 MHz grade (run 17)
   :header-rows: 1

   * - Figure
     - Run 14 (1.2, 1.25 ns)
     - Run 17 (grade, 1.111 ns)
   * - Setup, SS, ``func`` / ``shift``
     - +20.7 / +928.2 ps
     - +22.9 / +926.3 ps
   * - Setup, FF, ``func``
     - +73.7 ps
     - +76.8 ps
   * - Hold, FF, ``func`` and ``shift``
     - +5.2 ps
     - +4.3 ps
   * - Hold, SS, ``func`` and ``shift``
     - +22.5 ps
     - +16.9 ps
   * - Standard cells
     - 64,535
     - 65,363
   * - Cells by threshold voltage (LVT, RVT, SLVT)
     - 5.8%, 91.6%, 2.5%
     - 10.9%, 84.0%, 5.1%
   * - Synthesized cells
     - 55,253
     - 55,689
   * - Clock tree cells
     - 640
     - 738
   * - Timing-repair buffers, rebuilt logic
     - 4,641, 615
     - 4,782, 616
   * - Port buffers, scan-enable tree
     - 469, 546
     - 466, 546
   * - Clock gates
     - 38
     - 38
   * - Hold-repair cells (``make cell-growth``)
     - 3,236
     - 3,332
   * - Cell area
     - 10,109.8 um2
     - 10,179.1 um2
   * - Power
     - 57.47 mW
     - 64.74 mW
   * - Wire length, vias
     - 567,297 um, 797,185
     - 572,613 um, 810,483
   * - Clock skew, sign-off (``clk``)
     - 32.9 ps
     - 29.9 ps
   * - Clock skew and insertion delay, target check (SS, no derates)
     - 36.9 ps, 265.1 ps
     - 42.5 ps, 273.1 ps
   * - Port-register skew, clock slew
     - 18.2 ps, 35.5 ps
     - 16.5 ps, 31.6 ps
   * - Static IR drop
     - 0.71%
     - 0.756%
   * - Rule report (trunks below M6, unpadded cells, reserved-track wires)
     - 0, 0, 0
     - 0, 0, 0
   * - ``frozen`` (ports, pins, pin order, outline, M8, M9)
     - 0 changes each, against release 1.1
     - 0 changes each, against release 1.2
   * - ``bench_fft_cycles``
     - 3,116
     - 3,116

.. list-table:: Hold-repair cells by the worst hold path through each (make hold-analysis)
   :header-rows: 1

   * - Path delayed
     - Run 14
     - Run 17
   * - scan input
     - 1,755 (176 needed at sign-off)
     - 1,597 (161 needed)
   * - flop to flop
     - 20 (none needed)
     - 14 (none needed)
   * - SRAM pins
     - 777 (701 needed)
     - 1,031 (1,010 needed)
   * - port registers
     - 336 (316 needed)
     - 321 (268 needed)
   * - crossings (shift mode)
     - 348 (all needed)
     - 369 (all needed)

.. list-table:: Power by group (make power-groups)
   :header-rows: 1

   * - Group
     - Run 14, cells
     - Run 14, mW
     - Run 17, cells
     - Run 17, mW
   * - Clock tree
     - 678
     - 3.00
     - 776
     - 3.41
   * - SRAMs
     - 11
     - 41.73
     - 11
     - 46.74
   * - Registers
     - 11,665
     - 7.44
     - 11,665
     - 8.41
   * - Repair buffers, hold
     - 3,236
     - 0.21
     - 3,332
     - 0.31
   * - Repair buffers, timing and slew
     - 4,696
     - 1.37
     - 4,828
     - 1.61
   * - Logic
     - 44,260
     - 3.71
     - 44,762
     - 4.25
   * - All
     - 64,546
     - 57.47
     - 65,374
     - 64.74

Findings
--------

- The grade met every target of its configuration and of the project's
  checks in its first run, with the product's settings and synthesis at its
  period. No second or third attempt was needed, so no item is pending.
- Power rose by 12.6%, close to the 12.5% of the clock. Leakage at the
  typical corner rose from 1.45 to 1.47 mW only, although the SLVT cells
  doubled.
- The SRAM pins took 254 more hold cells than in 1.2, and sign-off needs all
  but 21 of them. We did not trace the cause. The bound of 4,100 holds.
- The setup repair buffered four stream inputs away from their pins, so they
  load up to 14.1 fF (integration notes, section The 900 MHz grade).
- Not run on this database: a ``--release`` run (run 19 is on the clean
  build).

Runs 18 to 20: the release
--------------------------

Run 18: a clean checkout of ``7e681fb`` beside the lock, its ``build/``
linked to an empty folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
It built release 1.1's final database from ``2a25be4`` (sha256
``c55ace68...``, as run 10), release 1.2's from ``eb1743a``, then each grade
through GDS and its views, and ran the sign-off command and the project's
checks on each:

::

    PASS  frozen       6 of 6 items passed, 259 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    release 1.2 layout: PASS, build/layout/6_final.def equals build/release-1.2/build/layout/6_final.def
    checks: PASS
    PASS  frozen       6 of 6 items passed, 304 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdsp_cluster_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    clk-to-hclk delay bounds  <= 1111.0 ps  1 bounds, longest 1111.0 ps  PASS
    checks: PASS
    make signoff: both grades passed

The product's figures equal run 14's and its final DEF is release 1.2's. The
grade's final DEF equals run 17's byte for byte, so every figure of run 17
holds. ``make check-release-1.2`` fails when its reference is another DEF
(1.2's routed-only ``5_2_route.def``: ``release 1.2 layout: FAIL,
build/layout/6_final.def differs from
build/release-1.2/build/layout/5_2_route.def``). The stage-group report
failed, as it should, when it was first given a SPEF of another database
(``stage groups: FAIL, the parasitics name pins that build/layout/6_final.odb
lacks``).

Its ``runs/signoff.csv`` was committed as ``76dac67``, the release commit of
release 1.3.

Run 19: in the same checkout, moved to ``76dac67`` (only the record file
changed, so nothing was built again), ``signoff run
signoff/vdsp_cluster_900.toml --release``:

::

    PASS  frozen       6 of 6 items passed, 310 s
    PASS  slack        36 of 36 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 1500 s
            note: survivor 18 (all): rtl/sync_cell.sv:11: ...
            note: survivor 111 (control): rtl/cdc_fifo.sv:111: '~read_reset_sync' inverted, ...
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 20: the same build in a checkout of ``ef2b601`` (documents only since
``76dac67``), ``signoff run signoff/vdsp_cluster.toml --release``, since the
product's configuration now takes its common part from
``signoff/vdsp_cluster.design.toml`` and names its grade:

::

    PASS  frozen       6 of 6 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 1759 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI with the grade
-----------------

The grade's CI steps are the lock, design and bench checks of its
configuration, its flow through placement, its early run and its floorplan
check. In a run of ``.ci/run`` on a clean clone of ``775df73`` they took six
of its 21 minutes, most of it the grade's early run. Without them, CI took
15.5 minutes on release 1.2's landing.
