Runs 09 and 10: ECO 1, release 1.1
===================================

Release 1.1 refuses bus transfers that are not aligned words (see
*Grundyism-VDSP cluster interface*, Transfers that are not aligned words). It
is an engineering change on release 1.0's final routed database, made by a
scripted stage, with the RTL and bench changes as patches in ``eco/``.

Run 09 took commit ``5822f5d`` from a clean checkout and ran
``make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record`` (72 minutes). It built
release 1.0 from its unchanged RTL, constraints and layout scripts, signed it
off with ``signoff/vdsp_cluster.toml`` against its record (SIGNOFF PASS, record
unchanged), and passed the project's checks on its database. It then built
the ECO on 1.0's final database and signed it off with
``signoff/vdsp_cluster_eco1.toml`` (SIGNOFF PASS), recording its figures in
``runs/signoff.csv``. Of the project's checks on the ECO's database, scan shift
and the target check passed, and the four-state reset check failed before it
simulated anything::

    reset x: FAIL, /work/r09/build/eco1/build/eco1/rtl/vdsp_pkg.sv is missing
    make signoff: failed: checks-eco1

The check reads the file list of a design JSON relative to the JSON's own
folder, while the ECO's design JSON (written into ``build/eco1`` for the
sign-off command) lists paths from the project's root. The ECO's checks now
run it on ``design.json`` with every RTL file substituted by its patched copy,
and on run 09's build it passed. Run 10 took the commit with that fix,
``2a25be4``, from a clean checkout and ran ``make signoff THREADS=8`` (65
minutes): both
configurations gave SIGNOFF PASS against their records, and every check of
the project passed on both databases. Its layout, netlists and figures are
run 09's, since no flow input changed.

How the ECO is made
-------------------

- ``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco1`` and
  applies ``eco/rtl.patch`` and ``eco/tb.patch``. ``make eco-synth``
  synthesizes the patched RTL with release 1.0's script and settings.
- ``scripts/eco_patch.py`` compares every register input and output port of
  the patched netlist with release 1.0's final netlist, by simulating both on
  16,384 random patterns over shared leaves: input ports, and register and
  SRAM outputs paired by register name. 37 of 12,368 register inputs differ:
  the 32 bits of ``hrdata``, ``hreadyout``, ``hresp``, ``error_first``,
  ``data_write`` and ``data_read``. For each it copies the patched netlist's
  fan-in cone into the database, stopping at any database net of equal
  function (190 were reused), and moves the register's input to the new
  logic, ahead of its hold buffers. ``hsize[2:0]`` and ``haddr[1:0]`` join
  through a port buffer each, as every switching port has. Cells left without
  a load are removed.
- ``flow/eco_place.tcl`` reads 1.0's ``6_final.odb``, lists and removes the
  fillers, applies the patch, locks every cell of the start, places the new
  cells at the mean of their pins and legalizes them, routes the touched nets
  globally, and repairs timing with every cell and net of the start under
  ``dont_touch``. It fails if a cell of the start moved.
- ``flow/eco_route.tcl`` routes in detail. Wires of the start are loaded as
  they are, and only the nets without wire are routed.
- ``flow/eco_finish.tcl`` puts back every filler of the start whose sites stay
  free, under its own name and in its own place, fills the rest, and writes
  ``7_final``. GDS, rule report and picture follow as for release 1.0.

The patch and the stages::

    endpoints compared: 12368
    endpoints changed: 37
    cells added: 127 (122 of the patched netlist, 5 port buffers)
    database nets reused: 190
    input ports joined: 5 haddr[0] haddr[1] hsize[0] hsize[1] hsize[2]
    register inputs moved: 37
    cells removed: 114
    nets touched: 507

    [WARNING DPL-9537] On the routed layout 18 cell(s) moved over 12 rows, eco1_39 by 4.8 um
    7_1_eco before repair: worst slack max 13.6, min 3.6
    Inserted 2 buffers. Inserted 1 hold buffers.
    7_1_eco: worst slack max 15.8, min 23.2
    eco: 130 cells added, 114 removed, 0 resized
    router: 0 violations after 3 iterations (a few seconds), antenna: 0 violations
    fill: 491715 fillers of the start restored, 378 under new cells; 373 new fillers

The new cells of ``hrdata`` (an ``OA331``, an ``OA332`` and an inverter for
each bit) take the place of the old ones (an ``AO221`` and an ``OA332``
mostly), because synthesis built the new enable differently. An earlier
version of the patch script looked for a smaller patch, one gate in front of
each register, by searching the patched netlist for a net that turns the old
function into the new one through a single AND or OR. For the ``hrdata`` bits
the only such nets were bit-specific and needed the same cones, which made
the patch larger (156 cells added), so that search was dropped.

The patch pairs nets by simulation, which cannot prove them equal. The proof
is the equivalence of the final netlist: ``make eco-lec`` proved it equal to
the patched RTL, and the sign-off command's ``equiv`` (against the
resynthesized patched RTL) and ``rtl`` checks passed.

Sign-off
--------

Excerpt of the ECO's sign-off run (run 10)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  bench        16 of 16 items passed, 187 s
    PASS  design       14 of 14 items passed, 236 s
    PASS  placement    4 of 4 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  frozen       7 of 7 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 466 s
    PASS  crossings    10 of 10 items passed, 470 s
    PASS  grid         7 of 7 items passed, 491 s
    PASS  rtl          6 of 6 items passed, 560 s
    PASS  macros       7 of 7 items passed, 583 s
    PASS  parasitics   3 of 3 items passed, 594 s
    PASS  electrical   13 of 13 items passed, 594 s
    PASS  slack        36 of 36 items passed, 596 s
    PASS  corners      11 of 11 items passed, 596 s
    PASS  routing      6 of 6 items passed, 1043 s
    PASS  power        4 of 4 items passed, 1282 s
    PASS  gatesim      24 of 24 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1403 s
    PASS  mutants      2 of 2 items passed, 1482 s
    PASS  exceptions   3 of 3 items passed, 1494 s
    PASS  clocks       16 of 16 items passed, 1494 s
    PASS  constrained  19 of 19 items passed, 1494 s
    PASS  ir           2 of 2 items passed, 1495 s
    PASS  sdc          23 of 23 items passed, 1496 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_eco1: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Goals of the ECO, from the report::

    cells_added 130 (at least 127, at most 140)
    cells_removed 114 (at least 114, at most 114)
    cells_resized 0 (at most 0), cells_moved 0 (at most 0)
    nets_rerouted 516 (at least 507, at most 553)
    bench_fft_cycles 3116 (at least 3116, at most 3116)

Bench figures of the patched design: lines 97.7% (767 of 785), branches 96.3%
(395 of 410), mutants 29 of 30 and 19 of 20 in control logic. The survivors
are 18 and 111, release 1.0's 18 and 110 (see below). Release 1.0's bench
reached one branch that the patched bench does not (``reset_request_sync`` in
``cdc_fifo``, a crossing's reset request), because the patched bench drives
random sizes in idle cycles and so draws other random sequences; release
1.0's unreached write discard in ``ahb_port`` stays unreached.

Lines of the ``frozen`` check, from its report (run 10)::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes (note: frozen.except allows 114 changes)
    pass clock_tree: 0 changes
    pass listed: 0 frozen.except names that match no change
    figures: cells_added=130 cells_removed=114 cells_resized=0 cells_moved=0 nets_rerouted=516

Of the 516 nets rerouted, 507 are the patch's touched nets (new, removed or
with a changed pin) and 3 belong to the repair's buffers. The router moved 6
nets that the patch did not touch to make way: ``_014060_``, ``_014717_``,
``_029915_``, ``net3861``, the scan-enable net ``scan_enable_0_237`` and the
clock leaf net ``clknet_leaf_20_clk``. A leaf net is not a trunk, and the rule
report still finds every trunk on M6 and M7.

The project's checks on the ECO's database (run 10)::

    scan shift: netlist of build/eco1/layout/7_final.def
    scan shift: PASS, 8 chains of 1458 to 1458 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    SLVT share of cells      <= 28 %    2.0 % (1396 of 69945)       PASS
    clock skew on clk        <= 80 ps   31.5 ps (232.6 to 264.1)    PASS
    insertion delay on clk   <= 350 ps  264.1 ps                    PASS
    targets: PASS

The rule report of the ECO's final database (``7_final_rules.rpt``)::

    clock trunk segments below M6: 0
    unrouted clock trunk nets: 0
    listed cells without a free site on each side: 0
    block wires and vias in reserved M6/M7 tracks: 0

``make eco-lec`` (not part of ``make signoff``) proved the final netlist
equal to the patched RTL on run 10's build::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants:
    scan_en=0; the run starts from a reset ... boxes, compared at their pins alone: 11

Before and after
----------------

.. list-table:: Release 1.0 (run 08) against release 1.1 (run 10), sign-off figures
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Cells added, removed, resized, moved
     - n/a
     - 130, 114, 0, 0
   * - Nets rerouted
     - n/a
     - 516
   * - Standard cells (placed)
     - 69,929
     - 69,945
   * - Cell area
     - 10,535.3 um2
     - 10,536.4 um2
   * - Setup, ``func``, SS / FF
     - +17.2 / +75.3 ps
     - +16.6 / +74.7 ps
   * - Hold, ``func``, SS / FF
     - +51.2 / +16.7 ps
     - +51.2 / +17.3 ps
   * - Setup, ``shift``, SS / FF
     - +925.5 / +1,066.5 ps
     - +924.0 / +1,067.3 ps
   * - Hold, ``shift``, SS / FF
     - +51.2 / +16.7 ps
     - +51.2 / +17.3 ps
   * - Power (estimate, typical-only SRAM views)
     - 57.77 mW
     - 57.77 mW
   * - Wire length
     - 589,247 um
     - 590,966 um
   * - Rule report: trunk segments below M6, unpadded listed cells, wires in reserved tracks
     - 0, 0, 0
     - 0, 0, 0
   * - ``bench_fft_cycles``
     - 3,116
     - 3,116

The worst setup path is the same in both: ``hresetn`` to the first flop of a
bus crossing's reset synchronizer, under the 1.25 ns bound of the
constraints, which counts from the ``hclk`` arrival at a port register. That
arrival grew by 0.3 ps with the new loads on the ``hclk`` leaves, and the
slack fell by 0.6 ps. The new inputs have about 1 ns of setup slack at SS.

Cell growth in release 1.0
--------------------------

``make cell-growth`` (``scripts/cell_growth.py``) sorts the standard cells of
release 1.0's final database by the kind that the layout flow gave them,
against the synthesized netlist. Counted from run 10's build of release 1.0,
which equals run 08's cell for cell. The table is the script's output:

.. list-table:: Standard cells from synthesis to release 1.0's final database (run 10, make cell-growth)
   :header-rows: 1

   * - Kind
     - Cells
     - Share of growth
     - Told apart by
   * - Synthesized netlist
     - 55,310
     -
     - standard cells of ``build/synth/vdsp_cluster.v``
   * - Clock tree
     - +658
     - 4.5%
     - ``clkbuf_*`` from the tree builder and ``sram_clock_buffer_*`` beside each SRAM
   * - Scan-enable tree
     - +393
     - 2.7%
     - ``scan_enable_buffer_<level>_<n>``, built after placement
   * - Timing repair buffers
     - +5,075
     - 34.7%
     - ``rebuffer*``, which the placer's timing-driven repair and the setup repair both use, so the two are not told apart
   * - Setup repair, rebuilt logic
     - +560
     - 3.8%
     - ``remap*``, gates of the logic cones that the setup repair rebuilt
   * - Design repair, slew
     - +55
     - 0.4%
     - ``load_slew*``
   * - Port buffers
     - +460
     - 3.1%
     - ``input*`` and ``output*``
   * - Hold repair
     - +8,265
     - 56.5%
     - ``hold*``
   * - Scan-out buffers
     - +8
     - 0.1%
     - ``scan_out_buffer_<chain>``
   * - Scan lockup latches
     - +1
     - 0.0%
     - ``scan_lockup_<chain>``
   * - Tie cells
     - +6
     - 0.0%
     - new ``TIEHI`` or ``TIELO`` instance, named after a pin that it holds
   * - Synthesized scan-out drivers
     - -8
     - -0.1%
     - drove a ``scan_out`` port, or tied one low, in synthesis; replaced when the chains are stitched
   * - Synthesized buffers and inverters
     - -475
     - -3.2%
     - removed by the placer's or the setup repair's buffering, or inside a rebuilt cone; the step is not told apart
   * - Synthesized logic gates
     - -379
     - -2.6%
     - merged into the cones that the setup repair rebuilt
   * - Final database
     - 69,929
     - 100.0%
     - standard cells of ``build/layout/6_final.def``

54,448 synthesized cells are kept under their names. 15,674 of them have another master in the final database: 11,664 flops swapped to their scan twins and 4,010 cells resized or moved to another threshold voltage, which changes no count. Left out are 11 macros and 496,906 fill and tap cells.

Hold repair is more than half the growth. It works to a hold margin of 24 ps
at FF, set because the sign-off extraction reads about 9 ps less hold than
the repair's estimate. Which paths take most of these buffers was not
counted.

Weaknesses and what was not run
-------------------------------

- The setup repair of release 1.0 removed 153 of the 546 leaf buffers of the
  scan-enable tree, so some of their sinks hang on a level-one net and the
  tree's fan-out bound of 24 no longer holds there. Shift mode still signs
  off (setup +924.0 ps, hold +17.3 ps at FF). The ECO does not change it.
- ``tb/README.rst`` of release 1.0 says that the bus port bench kills
  mutant 110 (the answer crossing's ``both_reset_write``). That holds only
  with the change made in the ``cdc_fifo`` module, which changes the request
  crossing too. With the change in ``u_answer_fifo`` alone, as the sign-off
  draw makes it, 0 of 400 seeds fail with release 1.0's bench and with the
  patched one, so no bench covers it. The patched ``tb/README.rst`` says so.
- The specification does not say whether a later read that ends with ERROR
  ends the zero of ``hrdata`` after a refused read. The RTL keeps the zero,
  and the bench accepts either.
- One mutant of the sign-off draw falls in the new logic (99, the ``hsize``
  term stuck at 1), and it is caught. The two survivors are release 1.0's
  (18 and 111, which is 1.0's 110).
- The ECO was not run through ``--release``, and the DRC deck ran on 64 of
  320 windows, as for release 1.0.
