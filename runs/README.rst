Runs
====

One row per run that decided something. Timing is setup at the SS corner in
the ``func`` mode; the stage's own report unless the record says otherwise.
Figures that rest on the typical-only SRAM model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Standard cells
     - Area
     - Record
   * - 01
     - ``1b635e2``
     - synthesis (4 and 3 lanes)
     - +6 / +1 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 55,182 / 53,199
     - 12,214 / 11,942 um2 with SRAMs (synthesis)
     - r01_first_synthesis.rst
   * - 02
     - ``e62268b``
     - placement
     - -59.9
     - -207.6
     - not run
     - 0 (703 edges over adjusted capacity, all with free tracks)
     - not run
     - 58,562
     - 9,013 um2 of cells and 3,862 of SRAM, 44.0% at the floorplan
     - r02_first_placement.rst
   * - 03
     - ``104b573``
     - placement
     - +37.1
     - 0.0
     - not run
     - 0 (456 edges over adjusted capacity, all with free tracks)
     - not run
     - 58,302
     - 46.0% of the core placed (47.6% with padding)
     - r03_operand_registers.rst
   * - 04
     - ``003a816``
     - GDS and a whole sign-off run
     - +28.5 (sign-off)
     - 0.0
     - +12.6 func FF; -177.8 shift SS (two ``hresetn`` paths)
     - 0
     - 0 (router)
     - 65,141
     - 10,032 um2 of cells (sign-off), 48% routed
     - r04_first_full_pass.rst
   * - 05
     - ``373fbfb``
     - GDS, hand-off views and a whole sign-off run (SIGNOFF PASS)
     - +22.7 (sign-off)
     - 0.0
     - +12.6 func and shift FF
     - 0
     - 0 (router, after the trunk repair)
     - 65,792
     - 10,047 um2 of cells (sign-off), 48% routed
     - r05_second_review.rst
   * - 06
     - ``9a9f02a``
     - four lanes: GDS, hand-off views and a whole sign-off run
     - +18.2 (sign-off)
     - 0.0
     - +11.4 func FF (below run 05's +12.6)
     - 0 (614 edges over adjusted capacity, all with free tracks)
     - 0 (router)
     - 66,902
     - 10,302 um2 of cells (sign-off), 48% routed
     - r06_four_lanes.rst
   * - 07
     - ``8cb0122``
     - four lanes: GDS, hand-off views and a whole sign-off run (SIGNOFF PASS)
     - +17.2 (sign-off)
     - 0.0
     - +16.7 func and shift FF
     - 0 (617 edges over adjusted capacity, all with free tracks)
     - 0 (router)
     - 69,929
     - 10,535 um2 of cells (sign-off), 48.8% routed
     - r07_four_lane_signoff.rst
   * - 08
     - ``35dd04a``
     - release 1.0: ``make signoff`` and a ``--release`` run, both SIGNOFF PASS
     - +17.2 (sign-off)
     - 0.0
     - +16.7 func and shift FF
     - 0 (as run 07)
     - 0 (router)
     - 69,929
     - 10,535 um2 of cells (sign-off), 48.8% routed
     - r08_release.rst
   * - 09
     - ``5822f5d``
     - ECO on run 08's database: ``make signoff`` of both releases, both SIGNOFF PASS, the ECO's reset check failed (path fault)
     - +16.6 (sign-off)
     - 0.0
     - +17.3 func and shift FF
     - 0 (the touched nets only)
     - 0 (router)
     - 69,945 (130 added, 114 removed)
     - 10,536 um2 of cells (sign-off), 48.8% routed
     - r09_eco1.rst
   * - 10
     - ``2a25be4``
     - release 1.1: ``make signoff`` of both releases, SIGNOFF PASS and every check
     - +16.6 (sign-off)
     - 0.0
     - +17.3 func and shift FF
     - 0 (as run 09)
     - 0 (router)
     - 69,945
     - 10,536 um2 of cells (sign-off), 48.8% routed
     - r09_eco1.rst
   * - 11
     - ``e233f02``
     - analysis of release 1.1's rebuilt database (run 10's parasitics): hold cells by path, estimate against sign-off, timing-repair buffers
     - +16.6 (run 10)
     - 0.0
     - +17.3 func and shift FF (run 10); 5,999 of 6,338 scan-input hold cells not needed
     - n/a
     - n/a
     - 69,945
     - 10,536 um2 of cells (run 10)
     - r11_hold_analysis.rst
   * - 12
     - ``f964fed``
     - release 1.2, first run: new hold repair; SIGNOFF FAIL on pins placed anew, a stale allow list and the record
     - +27.1 (sign-off)
     - 0.0
     - +5.9 func and shift FF
     - not kept (the router finished clean)
     - 0 (router)
     - 64,526 (3,321 hold)
     - 10,120 um2 of cells (sign-off), 47.4% routed
     - r12_release_1.2.rst
   * - 13
     - ``92021a0``
     - release 1.2 with 1.1's pins: every sign-off check passed but the record; project checks passed
     - +20.7 (sign-off)
     - 0.0
     - +5.2 func and shift FF
     - 0 (501 edges over adjusted capacity, all with free tracks)
     - 0 (router)
     - 64,535 (3,236 hold)
     - 10,110 um2 of cells (sign-off), 47.3% routed
     - r12_release_1.2.rst
   * - 14
     - ``b1a06cb``
     - release 1.2: ``make signoff`` from a clean checkout with ``--record``, SIGNOFF PASS and every project check
     - +20.7 (sign-off)
     - 0.0
     - +5.2 func and shift FF
     - 0 (as run 13)
     - 0 (router)
     - 64,535
     - 10,110 um2 of cells (sign-off), 47.3% routed
     - r12_release_1.2.rst
   * - 15
     - ``eb1743a``
     - release 1.2: ``signoff run --release`` on run 14's build, SIGNOFF PASS (30 checks, record compared)
     - +20.7 (sign-off)
     - 0.0
     - +5.2 func and shift FF
     - 0 (as run 13)
     - 0 (router)
     - 64,535
     - 10,110 um2 of cells (sign-off), 47.3% routed
     - r12_release_1.2.rst
   * - 16
     - ``d3f5e07``
     - 900 MHz grade analysis: release 1.2's netlist placed and clocked at 1.111 ns with the product's settings
     - -9.4 placed (5 multiplier endpoints), +13.6 after the tree (estimates)
     - -17 placed, 0.0 after the tree
     - not run
     - 0 (539 edges over adjusted capacity, all with free tracks)
     - not run
     - 64,392 after the tree
     - 47.3% after the tree
     - r16_grade_900_analysis.rst
   * - 17
     - ``d3f5e07``
     - 900 MHz grade, synthesized at 1.111 ns: every sign-off check passed but the record (no row yet); project checks passed
     - +22.9 (sign-off)
     - 0.0
     - +4.3 func and shift FF
     - 0 (451 edges over adjusted capacity, all with free tracks)
     - 0 (router)
     - 65,363 (3,332 hold)
     - 10,179 um2 of cells (sign-off), 47.6% routed
     - r17_grade_900.rst
   * - 18
     - ``7e681fb``
     - release 1.3: ``make signoff`` from a clean checkout with ``--record``, SIGNOFF PASS for both configurations and every project check on both databases
     - +20.7 product, +22.9 grade (sign-off)
     - 0.0
     - +5.2 product, +4.3 grade, func and shift FF
     - 0 (as runs 14 and 17)
     - 0 (router)
     - 64,535 product, 65,363 grade
     - 10,110 and 10,179 um2 of cells (sign-off)
     - r17_grade_900.rst
   * - 19
     - ``76dac67``
     - release 1.3: ``signoff run signoff/vdsp_cluster_900.toml --release`` on run 18's build, SIGNOFF PASS (30 checks, record compared)
     - +22.9 (sign-off)
     - 0.0
     - +4.3 func and shift FF
     - 0 (as run 17)
     - 0 (router)
     - 65,363
     - 10,179 um2 of cells (sign-off), 47.6% routed
     - r17_grade_900.rst
   * - 20
     - ``ef2b601``
     - the product's configuration (release 1.2's layout), ``signoff run --release`` on run 18's build after its common part moved into its own file, SIGNOFF PASS (30 checks, record compared)
     - +20.7 (sign-off)
     - 0.0
     - +5.2 func and shift FF
     - 0 (as run 13)
     - 0 (router)
     - 64,535
     - 10,110 um2 of cells (sign-off), 47.3% routed
     - r17_grade_900.rst
   * - 21
     - working tree after ``f97cea8``
     - spare trial, 7 x 6 grid: four groups in release 1.2's final database; ``structure``, ``equiv``, ``rtl``, ``gatesim``, ``constrained``, ``clocks``, ``electrical``, ``lvs`` and the project's scan, floorplan, reset and equivalence checks all passed
     - not judged (trial)
     - not judged
     - not judged
     - n/a
     - 0 (router, new nets)
     - release 1.2 with 58 spare cells
     - n/a
     - r21_spare_trial.rst
   * - 22
     - ``dc7252e``
     - spare trial on the 8 x 6 grid's groups g00, g19, g41, g47: the same checks, all passed
     - not judged (trial)
     - not judged
     - not judged
     - n/a
     - 0 (router, new nets)
     - release 1.2 with 58 spare cells
     - n/a
     - r21_spare_trial.rst
   * - 23
     - working tree after ``f97cea8``
     - both grades to the final database, 7 x 6 spare grid: reach 30.8 um over 30 on the grade, grade's hold cells 3,540 over 3,500
     - +17.2 product, +27.7 grade (layout)
     - 0.0
     - +5.5 product, +2.2 grade (layout)
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
     - r21_spare_trial.rst
   * - 24
     - working tree after ``f97cea8``
     - both grades to the final database, 8 x 6 grid with reach top-up: reach held, product's hold cells 3,474 over 3,400
     - +28.9 product, +15.4 grade (layout)
     - 0.0
     - +5.6 product, +5.0 grade (layout)
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
     - r21_spare_trial.rst
   * - 25
     - ``f674873``
     - release 1.4: ``make signoff`` from a clean checkout with ``--record``, SIGNOFF PASS for both configurations and every project check
     - +29.4 product, +16.6 grade (sign-off)
     - 0.0
     - +3.7 product, +4.1 grade, func and shift FF
     - not recorded
     - 0 (router)
     - 65,138 product, 65,749 grade
     - 10,170 and 10,244 um2 of cells (sign-off), 47.5% and 47.8% routed
     - r25_release_1.4.rst
   * - 26
     - ``d389797``
     - release 1.4, product: ``signoff run signoff/vdsp_cluster.toml --release`` on run 25's build, SIGNOFF PASS (30 checks, record compared)
     - +29.4 (sign-off)
     - 0.0
     - +3.7 func and shift FF
     - as run 25
     - 0 (router)
     - 65,138
     - 10,170 um2 of cells (sign-off)
     - r25_release_1.4.rst
   * - 27
     - ``d389797``
     - release 1.4, grade: ``signoff run signoff/vdsp_cluster_900.toml --release`` on run 25's build, SIGNOFF PASS (30 checks, record compared)
     - +16.6 (sign-off)
     - 0.0
     - +4.1 func and shift FF
     - as run 25
     - 0 (router)
     - 65,749
     - 10,244 um2 of cells (sign-off)
     - r25_release_1.4.rst
   * - 28
     - ``48806e3``
     - ECO 2, product: the change on run 25's database in metal only (nine spares, 21 nets), ``signoff run signoff/vdsp_cluster_eco2.toml --record``, SIGNOFF PASS (frozen base layers and clock tree, no cell changed); project checks passed
     - +29.3 (sign-off)
     - 0.0
     - +3.7 func and shift FF
     - as run 25
     - 0 (router)
     - 65,138
     - 10,170 um2 of cells (sign-off)
     - r28_eco2.rst
   * - 29
     - ``48806e3``
     - ECO 2, grade: the same on the grade's database, ``signoff run signoff/vdsp_cluster_900_eco2.toml --record``, SIGNOFF PASS; project checks passed
     - +16.6 (sign-off)
     - 0.0
     - +4.1 func and shift FF
     - as run 25
     - 0 (router)
     - 65,749
     - 10,244 um2 of cells (sign-off)
     - r28_eco2.rst
   * - 30
     - ``69b4651``
     - ECO 2, product: ``signoff run signoff/vdsp_cluster_eco2.toml --release`` on run 28's build, SIGNOFF PASS (30 checks, record compared)
     - +29.3 (sign-off)
     - 0.0
     - +3.7 func and shift FF
     - as run 25
     - 0 (router)
     - 65,138
     - 10,170 um2 of cells (sign-off)
     - r28_eco2.rst
   * - 31
     - ``69b4651``
     - ECO 2, grade: ``signoff run signoff/vdsp_cluster_900_eco2.toml --release`` on run 29's build, SIGNOFF PASS (30 checks, record compared)
     - +16.6 (sign-off)
     - 0.0
     - +4.1 func and shift FF
     - as run 25
     - 0 (router)
     - 65,749
     - 10,244 um2 of cells (sign-off)
     - r28_eco2.rst
   * - 32
     - ``1f3d1b3``
     - release 1.5: ``make signoff`` from a clean checkout with ``--record``, SIGNOFF PASS for all four configurations (both grades' release 1.4 and ECO 2) and every project check; layouts byte for byte those of runs 25, 28 and 29, record unchanged
     - +29.4 product, +29.3 product ECO, +16.6 grade and grade ECO (sign-off)
     - 0.0
     - +3.7 product, +4.1 grade, func and shift FF, with and without the ECO
     - as run 25
     - 0 (router)
     - 65,138 product, 65,749 grade (the ECO changes no cell)
     - 10,170 and 10,244 um2 of cells (sign-off)
     - r32_release_1.5.rst
   * - 33
     - ``65bc3da``
     - release 1.4: ``make hold-analysis`` on both grades' run 25 databases with runs 26 and 27's parasitics; the repair on global routes put in 1,224 and 1,440 scan-input hold cells, of which sign-off needs 122 and 336
     - as run 25
     - n/a
     - as run 25
     - n/a
     - n/a
     - 3,046 and 2,772 hold-repair cells, 1,848 and 1,508 of them needed
     - n/a
     - r33_hold_analysis_1.4.rst
   * - 34
     - ``1f3d1b3``
     - release 1.5, product: ``signoff run signoff/vdsp_cluster_eco2.toml --release`` on run 32's build, SIGNOFF PASS (30 checks, record compared)
     - +29.3 (sign-off)
     - 0.0
     - +3.7 func and shift FF
     - as run 25
     - 0 (router)
     - 65,138
     - 10,170 um2 of cells (sign-off)
     - r32_release_1.5.rst
   * - 35
     - ``1f3d1b3``
     - release 1.5, grade: ``signoff run signoff/vdsp_cluster_900_eco2.toml --release`` on a new build of the grade from the same commit, byte for byte run 32's, SIGNOFF PASS (30 checks, record compared)
     - +16.6 (sign-off)
     - 0.0
     - +4.1 func and shift FF
     - as run 25
     - 0 (router)
     - 65,749
     - 10,244 um2 of cells (sign-off)
     - r32_release_1.5.rst
   * - 36
     - ``d389797``
     - analysis: release 1.4's product rebuilt, the sign-off command's power check alone, ``make sram-power`` and ``make check-sram-clock`` on 1.4's RTL
     - as run 25
     - as run 25
     - as run 25
     - as run 25
     - as run 25
     - 65,138
     - SRAM instances 25.23 mW, 23.67 mW of it at their clock pins; 10.42 mW to save (estimates)
     - r36_sram_clock_analysis.rst
   * - 37
     - ``7c79145`` and ``88611dd``
     - release 1.6, product: GDS and a whole sign-off run, SIGNOFF FAIL (hold at FF on two scan inputs, -0.8 ps; record)
     - +13.4 (sign-off)
     - 0.0
     - -0.8 func and shift FF
     - 0 (router)
     - 0 (router)
     - 64,051
     - 10,125 um2 of cells (sign-off), 1,721 hold-repair cells
     - r37_release_1.6_first_layout.rst
   * - 38
     - ``de7caba``
     - release 1.6, both grades: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout, SIGNOFF PASS for both configurations (29 checks each), project checks passed
     - +13.4 / +29.2 (sign-off, product / grade)
     - 0.0
     - +2.7 / +3.4 func and shift FF
     - 0 (router)
     - 0 (router)
     - 64,183 / 64,871
     - 10,135 / 10,192 um2 of cells (sign-off); 1,853 / 1,897 hold-repair cells; 47.24 / 53.04 mW (estimates)
     - r38_release_1.6.rst
   * - 39
     - ``ba05581``
     - release 1.6, product: ``signoff run signoff/vdsp_cluster.toml --release`` on run 38's build, SIGNOFF PASS (30 checks, record compared)
     - +13.4 (sign-off)
     - 0.0
     - +2.7 func and shift FF
     - as run 38
     - 0 (router)
     - 64,183
     - 10,135 um2 of cells (sign-off)
     - r38_release_1.6.rst
   * - 40
     - ``ba05581``
     - release 1.6, grade: ``signoff run signoff/vdsp_cluster_900.toml --release`` on run 38's build, SIGNOFF PASS (30 checks, record compared)
     - +29.2 (sign-off)
     - 0.0
     - +3.4 func and shift FF
     - as run 38
     - 0 (router)
     - 64,871
     - 10,192 um2 of cells (sign-off)
     - r38_release_1.6.rst
   * - 41
     - ``e990db5``
     - release 1.7, first layouts of the mended RTL, both grades, to GDS, and ``signoff run --only slack,electrical``; the product's trunk repair first left 1 violation, cleared by a second router pass
     - +15.6 / +24.3 (sign-off, product / grade)
     - 0.0
     - +2.9 / +2.9 FF
     - 0 (router)
     - 0 (router)
     - 63,516 / 64,793
     - not read
     - r41_release_1.7.rst
   * - 42
     - ``332eb0e``
     - release 1.7, product: ``make signoff-grade`` on run 41's database, SIGNOFF PASS (30 checks), project checks passed
     - +15.6 (sign-off)
     - 0.0
     - +2.9 func and shift FF
     - 0 (router)
     - 0 (router)
     - 63,516
     - 10,086 um2 of cells (sign-off)
     - r41_release_1.7.rst
   * - 43
     - ``07ba041``
     - release 1.7: clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, SIGNOFF PASS for both configurations (29 checks each), project checks passed
     - +15.6 / +24.3 (sign-off, product / grade)
     - 0.0
     - +2.9 / +2.9 func and shift FF
     - 0 (router)
     - 0 (router)
     - 63,516 / 64,793
     - 10,086 / 10,225 um2 of cells (sign-off); 1,477 / 1,840 hold-repair cells; 47.17 / 53.06 mW (estimates)
     - r41_release_1.7.rst
   * - 44
     - ``fa832ce``
     - release 1.7, product: ``signoff run signoff/vdsp_cluster.toml --release`` on run 43's build, SIGNOFF PASS (30 checks, record compared)
     - +15.6 (sign-off)
     - 0.0
     - +2.9 func and shift FF
     - as run 43
     - 0 (router)
     - 63,516
     - 10,086 um2 of cells (sign-off)
     - r41_release_1.7.rst
   * - 45
     - ``fa832ce``
     - release 1.7, grade: ``signoff run signoff/vdsp_cluster_900.toml --release`` on run 43's build, SIGNOFF PASS (30 checks, record compared)
     - +24.3 (sign-off)
     - 0.0
     - +2.9 func and shift FF
     - as run 43
     - 0 (router)
     - 64,793
     - 10,225 um2 of cells (sign-off)
     - r41_release_1.7.rst
   * - 46
     - ``90c228c``
     - release 1.8, first layouts of the mended RTL, both grades, to GDS, and ``signoff run --only slack,electrical`` in the working checkout
     - +26.4 / +30.0 (sign-off, product / grade)
     - 0.0
     - +2.6 / +3.1 FF
     - 0 (router)
     - 0 (router)
     - not read
     - not read
     - r46_release_1.8.rst
   * - 47
     - ``23f3f01``
     - release 1.8: clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``; product SIGNOFF PASS (29 checks), grade SIGNOFF FAIL on the goal ``ir_drop_pct`` (1.0249 over 1.0), record not kept
     - not read
     - not read
     - not read
     - 0 (router)
     - 0 (router)
     - 63,761 / not read
     - 10,080 / 10,101 um2 of cells (sign-off); 0.88% / 1.02% IR drop (estimates)
     - r46_release_1.8.rst
   * - 48
     - ``6c9f645``
     - release 1.8, both grades laid out again with tree buffers moved off the SRAM clock buffers' rail ends, ``signoff run --only ir,slack,electrical`` in the working checkout
     - +27.6 / +30.0 (sign-off, product / grade)
     - 0.0
     - +1.8 / +2.9 FF
     - 0 (router)
     - 0 (router)
     - not read
     - 0.68% / 0.90% IR drop (estimates)
     - r46_release_1.8.rst
   * - 49
     - ``6c9f645``
     - release 1.8: clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, SIGNOFF PASS for both configurations (29 checks each); the grade's final floorplan check failed on a ``CKINV`` in scan chain 2, record not kept
     - +27.6 / +30.0 (sign-off, product / grade)
     - 0.0
     - +1.8 / +2.9 func and shift FF
     - 0 (router)
     - 0 (router)
     - 63,763 / 63,929
     - 10,081 / 10,109 um2 of cells (sign-off)
     - r46_release_1.8.rst
   * - 50
     - ``83de2ea``
     - release 1.8: clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, SIGNOFF PASS for both configurations (29 checks each), project checks passed
     - +27.6 / +30.0 (sign-off, product / grade)
     - 0.0
     - +1.8 / +2.9 func and shift FF
     - 0 (router)
     - 0 (router)
     - 63,763 / 63,929
     - 10,081 / 10,109 um2 of cells (sign-off); 1,683 / 1,701 hold-repair cells; 47.28 / 53.03 mW (estimates)
     - r46_release_1.8.rst
   * - 51
     - ``6059fdf``
     - release 1.8, product: ``signoff run signoff/vdsp_cluster.toml --release`` on run 50's build, SIGNOFF PASS (30 checks, record compared)
     - +27.6 (sign-off)
     - 0.0
     - +1.8 func and shift FF
     - as run 50
     - 0 (router)
     - 63,763
     - 10,081 um2 of cells (sign-off)
     - r46_release_1.8.rst
   * - 52
     - ``6059fdf``
     - release 1.8, grade: ``signoff run signoff/vdsp_cluster_900.toml --release`` on run 50's build, SIGNOFF PASS (30 checks, record compared)
     - +30.0 (sign-off)
     - 0.0
     - +2.9 func and shift FF
     - as run 50
     - 0 (router)
     - 63,929
     - 10,109 um2 of cells (sign-off)
     - r46_release_1.8.rst
   * - 53
     - ``2c55685``
     - release 1.8 built again: clean ``make signoff THREADS=8`` on a replaced machine, SIGNOFF PASS for both configurations (30 checks each, record compared), project checks passed; ``make hold-loads`` and ``make hold-analysis`` on both grades
     - +27.6 / +30.0 (sign-off, product / grade)
     - 0.0
     - +1.8 / +2.9 func and shift FF
     - as run 50
     - 0 (router)
     - 63,763 / 63,929
     - 1,371 / 1,376 of 1,683 / 1,701 hold-repair cells needed at sign-off
     - r53_rebuild_hold_1.8.rst
