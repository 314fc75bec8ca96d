Runs 25 to 27: release 1.4, spare cells in both grades
======================================================

Release 1.4 is release 1.3's RTL, bench and constraints in both grades, with
51 spare-cell groups placed and fixed before the functional cells
(*Grundyism-VDSP cluster design specification*, Floorplan, Spare cells), and
with the hold repairs on the placement estimate leaving the scan inputs to
later repairs (the repair on global routes still repairs them: run 33,
``runs/r33_hold_analysis_1.4.rst``). Runs 21 to 24
(``runs/r21_spare_trial.rst``) settled both.

Run 25: make signoff from a clean checkout
------------------------------------------

A clean checkout of ``f674873`` beside the lock, its ``build/`` linked to an
empty folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 1.2's
final database from its commit (``make release-1.2``), then for each grade
synthesis, the layout, the hand-off views, the whole sign-off command and the
project's checks. Both configurations passed every check:

::

    PASS  frozen       6 of 6 items passed, 384 s
    PASS  slack        36 of 36 items passed, 1229 s
    PASS  power        4 of 4 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  ir           2 of 2 items passed, 1989 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ...
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: both grades passed

The ``frozen`` items of each, against release 1.2's final DEF: ports, pins,
pin_order, outline, layer/M8 and layer/M9, 0 changes each. The project's
checks, the same on both databases but for the figures shown:

::

    scan shift: PASS, 8 chains of 1465 to 1466 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    spare cells                       named by group and kind  652 in 51 groups                    PASS
    spare area share                  <= 2 %                   0.75 % (75.7 of 10094 um2)          PASS
    spare tiehi reach                 <= 30 um                 27.81 um at input6403               PASS
    targets: PASS
    scan chains: [1466, 1466, 1466, 1465, 1465, 1465, 1465, 1465]
    scan enable: 552 nets reach 11723 scan flops, at most 24 loads a net (bound 24)
    floorplan check: passed
    hold repair: 3,046 cells added, at most 3,400: PASS
    hold repair: 2,772 cells added, at most 3,500: PASS      (the grade)
    checks: PASS

On the grade's database the spare area share reads 0.74%. The reach rows,
largest distance from a functional cell to a spare of each kind, in um (the
target check on each final database):

.. list-table:: Spare reach, run 25
   :header-rows: 1

   * - Kind
     - Product
     - Grade
   * - inv1, inv2, buf2, buf4
     - 27.30, 27.11, 26.87, 26.60
     - 27.27, 27.08, 26.84, 26.51
   * - nand2, nor2, aoi22, oai22, xor2
     - 26.24, 25.92, 25.43, 24.84, 25.35
     - 26.27, 25.95, 25.46, 24.89, 25.35
   * - flop, tiehi, tielo
     - 26.46, 27.81, 27.46
     - 26.46, 27.81, 27.43

On the grade's database without the north-east corner group g47 (``make
spare-reach-fails GRADE=900``) every reach row fails, from 37.9 um (tiehi) to
43.3 um (tielo), and no other row does; a group inside the grid would leave
every cell in its neighbours' reach.

Before and after
----------------

Sign-off figures unless the row says otherwise; run 14 is release 1.2 (the
product), run 18 is release 1.3 (the grade). Power, the IR drop and the SRAM
paths rest on the typical-only SRAM views and are estimates.

.. list-table:: Release 1.4 against releases 1.2 and 1.3
   :header-rows: 1

   * - Figure
     - Run 14 (1.2, 800)
     - Run 25 (1.4, 800)
     - Run 18 (1.3, 900)
     - Run 25 (1.4, 900)
   * - Setup, SS, ``func`` / ``shift``
     - +20.7 / +928.2 ps
     - +29.4 / +935.9 ps
     - +22.9 / +926.3 ps
     - +16.6 / +922.7 ps
   * - Setup, TT and FF, ``func``
     - not recorded, +73.7 ps
     - +62.0, +79.5 ps
     - not recorded, +76.8 ps
     - +54.0, +73.9 ps
   * - Hold, FF, ``func`` and ``shift``
     - +5.2 ps
     - +3.7 ps
     - +4.3 ps
     - +4.1 ps
   * - Hold, SS, ``func`` and ``shift``
     - +22.5 ps
     - +20.3 ps
     - +16.9 ps
     - +18.4 ps
   * - Standard cells (``placed_cells``)
     - 64,535
     - 65,138 (goal 66,500)
     - 65,363
     - 65,749 (goal 67,300)
   * - Spare cells
     - none
     - 652
     - none
     - 652
   * - Synthesized cells
     - 55,253
     - 55,253
     - 55,689
     - 55,689
   * - Clock tree cells
     - 640
     - 791
     - 738
     - 642
   * - Timing-repair buffers, rebuilt logic
     - 4,641, 615
     - 4,765, 0
     - 4,782, 616
     - 5,111, 647
   * - Port buffers, scan-enable tree
     - 469, 546
     - 466, 546
     - 466, 546
     - 468, 546
   * - Clock gates
     - 38
     - 38
     - 38
     - 38
   * - Hold-repair cells (``make cell-growth``)
     - 3,236
     - 3,046 (limit 3,400)
     - 3,332
     - 2,772 (limit 3,500)
   * - SLVT share
     - 2.5%
     - 3.3%
     - 5.1%
     - 4.7%
   * - Cell area
     - 10,109.8 um2
     - 10,169.9 um2 (goal 10,450)
     - 10,179.1 um2
     - 10,243.7 um2 (goal 10,550)
   * - Power
     - 57.47 mW
     - 57.62 mW (goal 57.77)
     - 64.74 mW
     - 64.97 mW (goal 66.0)
   * - Wire length, vias
     - 567,297 um, 797,185
     - 569,962 um, 804,439
     - 572,613 um, 810,483
     - 603,302 um, 836,675
   * - Clock skew, sign-off (``clk``)
     - 32.9 ps
     - 28.0 ps
     - 29.9 ps
     - 33.3 ps
   * - Clock skew and insertion delay, target check (SS, no derates)
     - 36.9 ps, 265.1 ps
     - 43.6 ps, 274.9 ps
     - 42.5 ps, 273.1 ps
     - 38.3 ps, 270.0 ps
   * - Port-register skew, clock slew
     - 18.2 ps, 35.5 ps
     - 15.6 ps, 33.3 ps
     - 16.5 ps, 31.6 ps
     - 20.8 ps, 33.7 ps
   * - Static IR drop
     - 0.71%
     - 0.67%
     - 0.756%
     - 0.78%
   * - Scan chains
     - 1,458 flops each
     - 1,465 to 1,466
     - 1,458 each
     - 1,465 to 1,466
   * - Rule report (trunks below M6, unpadded cells, reserved-track wires)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - ``frozen`` (ports, pins, pin order, outline, M8, M9)
     - 0 changes each, against release 1.1
     - 0 changes each, against release 1.2
     - 0 changes each, against release 1.2
     - 0 changes each, against release 1.2
   * - ``bench_fft_cycles``
     - 3,116
     - 3,116
     - 3,116
     - 3,116

.. list-table:: Spare cells by kind, both grades (run 25)
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inv1, inv2
     - INVx1, INVx2
     - 59, 51
   * - buf2, buf4
     - BUFx2, BUFx4
     - 51, 51
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 59, 59
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - 55, 55
   * - xor2
     - XOR2x1
     - 51
   * - flop, hflop
     - SDFHx1 on ``clk``, on ``hclk``
     - 51, 8
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 51, 51
   * - all
     - 51 groups, 75.7 um2
     - 652

.. list-table:: Power by group in mW (make power-groups; the spare rows by today's script on the runs' sign-off folders)
   :header-rows: 1

   * - Group
     - Run 14
     - Run 25, 800
     - Run 18
     - Run 25, 900
   * - Spare flops (59)
     - none
     - 0.05
     - none
     - 0.06
   * - Spare gates and ties (593)
     - none
     - 0.00
     - none
     - 0.00
   * - Clock tree
     - 3.00
     - 3.08
     - 3.41
     - 3.70
   * - SRAMs
     - 41.73
     - 41.73
     - 46.74
     - 46.75
   * - Registers
     - 7.44
     - 7.45
     - 8.41
     - 8.40
   * - Repair buffers, hold
     - 0.21
     - 0.26
     - 0.31
     - 0.23
   * - Repair buffers, timing and slew
     - 1.37
     - 1.32
     - 1.61
     - 1.61
   * - Logic
     - 3.71
     - 3.72
     - 4.25
     - 4.21
   * - All
     - 57.47
     - 57.62
     - 64.74
     - 64.97

Findings
--------

- Both grades met every goal and limit in the first run from a clean
  checkout. The product's power is 0.15 mW under its goal of 57.77 mW; the
  spare flops draw 0.05 mW of it, and their gates and ties leak under
  0.01 mW.
- Leaving the scan inputs to the repair on extracted wires cut the hold cells
  below release 1.2's and 1.3's counts. That repair still puts many of them
  back: by what each chain of hold cells drives (``make hold-loads``), 1,218
  of the product's 3,046 end on a scan input, 1,010 on logic, 652 on a
  flop's ``D`` and 150 on SRAM pins; the grade's 2,772 split 1,444, 657, 587
  and 55. ``make hold-analysis``, which would say how many of them sign-off
  needs, was not run on these databases. (Run 33, ``runs/r33_hold_analysis_1.4.rst``,
  ran it later: the repair on global routes, which does not leave scan inputs
  out, put in 1,224 and 1,440 of the scan-input cells, and sign-off needs
  122 and 336 of them.)
- The spares sit in the same places in both grades, and the scan chains hold
  them in the same order; the chains' lengths became odd in five of the
  eight, so a bit leaves those chains inverted (*Grundyism-VDSP cluster
  integration notes*, Spare cells and metal-only changes).
- Not run on these databases at the time: ``make hold-analysis`` (run 33
  later) and ``make stage-groups``.

Runs 26 and 27: the release
---------------------------

Run 25's record is commit ``d389797``. On run 25's build, with the checkout
at that commit, ``signoff run signoff/vdsp_cluster.toml --release`` (run 26)
and ``signoff run signoff/vdsp_cluster_900.toml --release`` (run 27) each
compared the record and passed every check:

::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ...
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal run 25's; the tables above come from runs 25 and 26.
