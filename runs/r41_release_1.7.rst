Runs 41 to 45: release 1.7, the mended transform sequencer
==========================================================

Release 1.6 scaled the last butterflies of a transform with the wrong shift
when the next ``fft_start`` came within three edges of the last butterfly,
and let the first transform's end clear ``STATUS.busy`` and the detector while
the next one ran. The butterfly unit read the sequencer's one shift register
in the cycle before E7, and a later ``fft_start`` loads it at E3 of its own
bundle. The end pulse ran nine edges behind the last butterfly and nothing
cancelled it. Release 1.7 takes the shift into each butterfly's pipeline at
E4 and clears the end pulse on ``fft_start`` (commit ``782a526``). Both grades
are laid out again from the mended RTL with release 1.6's flow.

The bench run
-------------

``back_to_back`` runs a transform with a second ``fft_start`` 1 to 9 edges
after its last butterfly, two whole second transforms, and four restarts one
and two edges after a butterfly, with ``STATUS`` read throughout. The
cluster bench's files are locked, so the run is a patch to a copy of them
(``make bench-back-to-back``). On release 1.6's RTL, in a copy of the bench
without the limit of 20 mismatches (four lanes, seed 1):

.. list-table:: ``back_to_back`` on release 1.6's RTL; every case passes on release 1.7's
   :header-rows: 1

   * - Case
     - Release 1.6
   * - distance 1
     - 12 words off by a factor of two (254, 255, 511, 767, 1022, 1023,
       1278, 1279, 1535, 1791, 2046, 2047), 2 reads with ``busy`` 0
   * - distance 2
     - 8 words (255, 511, 767, 1023, 1279, 1535, 1791, 2047), 3 reads with
       ``busy`` 0
   * - distance 3
     - 4 words (767, 1023, 1791, 2047), 3 reads with ``busy`` 0
   * - distances 4 to 8
     - 3 reads with ``busy`` 0 each
   * - distance 9
     - pass
   * - whole second transform at distance 1
     - 192 reads with ``busy`` 0, all 2,048 words of its spectrum
   * - whole second transform at distance 8
     - 192 reads with ``busy`` 0
   * - restart in stage 2, distance 1
     - 2,048 words, 31 reads with ``blk_exp`` 3 where 2 is due
   * - restart in stage 3, distance 2
     - 2,048 words
   * - restart at the end of stage 3, distance 1
     - 2,048 words, 95 reads with ``blk_exp`` one above the model
   * - restart at the end of stage 4, distance 2
     - 2,032 words

``make bench-back-to-back`` fails on release 1.6's RTL (its three
``back_to_back`` runs, the first mismatch a ``STATUS`` read with ``busy`` 0)
and passes on release 1.7's, 15 of 15 runs. ``make back-to-back-mutants``
catches both halves of the fault taken back one at a time (the shift read at
E7, the end pulse left to run), and fails on a table whose one mutant changes
only a comment. With the fix in place and the bench patch in ``tb/``, the
sign-off command's lock check failed ("3 of 14 locked files are missing or
changed"), which is why the run stays a patch.

Run 41: first layouts
---------------------

``make synth layout THREADS=8`` of each grade from the mended RTL. On the
product the trunk repair routed one SRAM gate trunk net again
(``clknet_0__012013_``, a detour at 106.99, 89.16 um), and the M2 to M5
blockage around the detour hemmed in the pin of a scan flop beside it:

::

    Violations left: 1 Lef58EolKeepOut on M3.
      1 at ( 106.95 89.31 ) - ( 106.96 89.34 ): pins or wires hemmed in by obstructions or supply wires
    ERROR: 1 routing violations after the trunk repair, see build/layout/5_3_trunks_drc.rpt

The trunk repair now runs the router once more after the blockages are taken
away, and checks again that no trunk net is below M6 (commit ``e990db5``).
The second pass ended with 0 violations, and the product reached GDS. The
grade had no detour. ``signoff run --only slack,electrical`` passed on both:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, SS
     - Hold, FF
   * - 800 MHz product
     - +15.6 ps
     - +2.9 ps
   * - 900 MHz grade
     - +24.3 ps
     - +2.9 ps

Run 42: product sign-off in the working checkout
------------------------------------------------

``make signoff-grade THREADS=8`` on the product's run 41 database, in the
working checkout of ``332eb0e`` (before the bench run was added), gave
SIGNOFF PASS (30 checks) and the project's checks passed. It took 25 minutes.

Run 43: clean ``make signoff``
------------------------------

A clean clone of ``07ba041`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 61 minutes. The product's final DEF is the one of
runs 41 and 42, byte for byte.

::

    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1464 to 1465 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,477 cells added, at most 2,400: PASS
    SIGNOFF PASS vdsp_cluster_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1464 to 1465 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,840 cells added, at most 2,300: PASS
    make signoff: both grades passed

.. list-table:: Release 1.7 (run 43) against release 1.6 (run 38)
   :header-rows: 1

   * - Figure
     - 1.6, 800
     - 1.7, 800
     - 1.6, 900
     - 1.7, 900
   * - Setup, SS, ``func`` / ``shift``
     - +13.4 / +910.5 ps
     - +15.6 / +923.0 ps
     - +29.2 / +929.0 ps
     - +24.3 / +930.1 ps
   * - Setup, TT and FF, ``func``
     - +52.3, +72.6 ps
     - +54.1, +74.2 ps
     - +60.3, +77.1 ps
     - +58.7, +76.8 ps
   * - Hold, FF and SS, both modes
     - +2.7, +20.4 ps
     - +2.9, +14.3 ps
     - +3.4, +16.2 ps
     - +2.9, +13.4 ps
   * - ``power_mw`` (estimate)
     - 47.24
     - 47.17
     - 53.04
     - 53.06
   * - SRAMs, of it their clock pins (``make sram-power``, estimates)
     - 31.30, 13.25
     - 31.30, 13.25
     - 35.01, 14.90
     - 35.01, 14.90
   * - Standard cells (``placed_cells``)
     - 64,183
     - 63,516
     - 64,871
     - 64,793
   * - Synthesized cells
     - 55,441
     - 55,218
     - 55,981
     - 55,562
   * - Hold-repair cells (``make cell-growth``)
     - 1,853
     - 1,477
     - 1,897
     - 1,840
   * - Cell area, SLVT share
     - 10,135 um2, 2.7%
     - 10,086 um2, 2.5%
     - 10,192 um2, 6.9%
     - 10,225 um2, 5.2%
   * - Clock skew, sign-off; skew and insertion, target check (SS, no derates)
     - 31.0; 31.6, 265.7 ps
     - 27.8; 40.8, 262.0 ps
     - 46.8; 49.5, 268.0 ps
     - 37.5; 40.0, 268.5 ps
   * - Static IR drop (estimate)
     - 0.60%
     - 0.61%
     - 0.76%
     - 0.68%
   * - Rule report; trunk nets
     - 0, 0, 0; 175
     - 0, 0, 0; 148
     - 0, 0, 0; 184
     - 0, 0, 0; 165
   * - Scan flops, chains, inverting chains
     - 11,723; 1,465 to 1,466; 3 to 7
     - 11,719; 1,464 to 1,465; 0 to 6
     - 11,723; 1,465 to 1,466; 3 to 7
     - 11,719; 1,464 to 1,465; 0 to 6
   * - Spare groups, reach, share
     - 51, 27.81 um, 0.75%
     - 51, 27.81 um, 0.76%
     - 51, 27.81 um, 0.75%
     - 51, 27.81 um, 0.75%
   * - ``[frozen]`` against release 1.2
     - 0 changes each
     - 0 changes each
     - 0 changes each
     - 0 changes each

The mend takes four flops out (the ``fft`` bit of the multiply chain after E4,
which no unit reads any more) and moves the 2-bit shift select from the
butterfly unit's input to E4. The rest of the differences are those of a new
placement. The workload is the same, so the
SRAM clock power is too. Coverage is 98.2% of lines and 96.6% of branches on
the product (97.7% and 96.4% on the grade, the sign-off command's own
measure) and the mutant check passed on both.

The SRAM gate hazards, from the sign-off command's timing tables of run 43:

.. list-table::
   :header-rows: 1

   * - Hazard
     - 800 MHz product
     - 900 MHz grade
   * - Setup of a gate's enable, worst of 11, SS / TT / FF
     - +702 / +872 / +970 ps
     - +637 / +786 / +870 ps
   * - Hold at the macros' input pins, worst, FF
     - +11.2 ps
     - +13.6 ps

``make abstract-compare`` found each grade's abstract equal to release 1.2's
in its outline, its 592 pins and its obstructions on M1 and M6 to M9.

The largest input pin capacitance of a stream port in the hand-off Liberty at
SS is 3.2 fF on the product (``s_axis_tdata[86]``) and 4.9 fF on the grade
(``s_axis_tdata[87]``), so no stream input is buffered away from its pin.

Runs 44 and 45: the release runs
--------------------------------

The record of run 43 is commit ``fa832ce``. On that commit, in run 43's
checkout and build, ``signoff run signoff/vdsp_cluster.toml --release`` (run
44) and ``signoff run signoff/vdsp_cluster_900.toml --release`` (run 45)
compared the lock, the frozen drop-in and the record.

::

    run 44:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 308 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 45:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 325 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed.

Not run or not checked
----------------------

- The timing models were not compared with release 1.6's, because no target
  builds release 1.6's views. The chip is timed again with release 1.7's
  models.
- ``make hold-analysis`` and ``make hold-loads`` were not run on release 1.7.
- The sign-off command's bench check does not run ``back_to_back``, which
  lives in the patch (``make bench-back-to-back`` runs it in CI).
- Macro clock-pin slews were not read one by one. The sign-off command's
  ``clocks`` and ``electrical`` checks passed on both databases.
