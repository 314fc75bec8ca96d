Runs 46 to 52: release 1.8, the replaced transform's end at distance 9
======================================================================

Release 1.7 cancels the end pulse of a transform that ``fft_start``
replaces, at the edge after that ``fft_start``. If L is the edge of the last
butterfly, the pulse reaches its last stage, ``end_q[9]``, in the cycle
before L + 10, where the last writeback comes. An ``fft_start`` accepted at
L + 9 therefore came too late to cancel it, and the detector clear
(``first_q[2] || end_q[9]``) fired at L + 10 anyway. The new transform's
stage-0 shift then missed every word that the detector had counted before,
and stage 0 could saturate. ``STATUS.busy`` stayed right only because the
``fft_start`` branch of its register comes first. Release 1.8 takes
``end_q[9]`` into the detector clear only without ``fft_start``, as ``busy``
does (commit ``90c228c``), and adds no flop. An ``fft_start`` at L + 10,
the edge of the last writeback, finds the transform ended, as before; the
interface says so in section "Transform". Both grades are laid out again
from the mended RTL.

The bench run
-------------

``back_to_back`` gained two whole second transforms at distances 9 and 10
after the last butterfly of ``fft_lastbfly``, with a check of every stage
shift, and a case that writes the next symbol with ``SIN`` during stage 5,
two quads of it at full scale, starts the next transform at distance 9 and
compares its spectrum with a DFT within 2.5 LSB (``tb/README.rst``,
section Back-to-back transforms). ``make back-to-back-mutants`` has a third
mutant, ``replaced-end-clears-detector``, which puts the release 1.7 clear
back.

On release 1.7's RTL ``make bench-back-to-back`` failed 3 of its 15 runs:
the four-lane runs at both periods and the three-lane run. The first
mismatch of each is the case at distance 9::

    back_to_back lastbfly, distance 9: STATUS read between edges 59590 and 59606 shows blk_exp 0, bench model 1

In copies of the patched bench that ran one case each on release 1.7's RTL
(four lanes, 1.25 ns), the case at distance 10 passed, and the refill case
failed with ``blk_exp`` 0 where the model has 3; its DFT check flagged 831
of the 4,096 parts, the worst 44.65 LSB away. On release 1.8's RTL every
run passes, 15 of 15, and ``make back-to-back-mutants`` catches all three
mutants. The stage shifts of the second transform:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.7
     - Release 1.8
   * - ``fft_lastbfly``, distance 9
     - 0 at stage 0, ``blk_exp`` 0 after its E3
     - 1 0 2 1 1 2
   * - ``fft_lastbfly``, distance 10
     - 0 1 2 1 1 2
     - 0 1 2 1 1 2
   * - refill, distance 9
     - 0 3 1 1 2 2
     - 3 1 0 1 2 2, ``blk_exp`` 9; within 1.91 LSB of the DFT, 0.37 LSB rms

Run 46: first layouts
---------------------

``make synth layout THREADS=8`` of each grade from the mended RTL in the
working checkout of ``90c228c``, and ``signoff run --only
slack,electrical``. Both passed, with 0 violations in the rule report:
setup at SS +26.4 ps and hold at FF +2.6 ps on the product, +30.0 and
+3.1 ps on the grade.

Run 47: clean ``make signoff``, grade over its IR goal
------------------------------------------------------

A clean clone of ``23f3f01`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 61 minutes. The product passed (SIGNOFF PASS, 29
checks, project checks passed; its final DEF was that of run 46, byte for
byte). The grade failed one goal::

    ir_drop_pct 1.0249 > 1.0

The worst instance was the leaf buffer ``clkbuf_leaf_54_clk``, a BUFx12f at
(71.118, 43.470) on the row below the clock buffer of bank 2
(``sram_clock_buffer_2`` at 71.118, 43.740). Both sit at the east side of
the macro and share the VSS rail, which begins at the macro's side and is
fed only from its first stack, at x = 76.48, 5.4 um away, so the current of
both flows along that stretch. The product had a leaf buffer at the same
spot (``clkbuf_leaf_41_clk``) and 0.88%. The record of this run was not
kept.

The clock tree stage now moves every tree buffer within two rows of an SRAM
clock buffer and within a strap pitch (8.64 um) of the macro's side one
strap pitch outward, and legalizes again (commit ``6c9f645``; *Grundyism-VDSP
cluster specification*, section Power grid).

Run 48: layouts with the buffers moved
--------------------------------------

Both grades laid out again with that clock tree stage, in the working
checkout, and ``signoff run --only ir,slack,electrical``. The product moved
two buffers (``clkbuf_leaf_41_clk``, ``clkbuf_5_12__f_clk``) and the grade
one.

.. list-table::
   :header-rows: 1

   * - Grade
     - IR drop (estimate)
     - Setup, SS
     - Hold, FF
   * - 800 MHz product
     - 0.68% (VSS, 4.77 mV)
     - +27.6 ps
     - +1.8 ps
   * - 900 MHz grade
     - 0.90% (VDD, 6.28 mV)
     - +30.0 ps
     - +2.9 ps

The grade's worst drop is now at (120.74, 116.37), at the west side of
twiddle bank 2, beside ``clkbuf_leaf_20__011986_``, a leaf buffer of the
write slot's gated clock. No SRAM clock buffer stands on those rails, so the
rule does not move it. The drop there was 0.87% in run 47.

Run 49: clean ``make signoff``, grade's floorplan check
-------------------------------------------------------

A clean clone of ``6c9f645`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 58 minutes. The sign-off command passed on both
(SIGNOFF PASS, 29 checks each), and so did the product's project checks. On
the grade the final floorplan check failed while the scan shift simulation of
the same database shifted all eight chains::

    FAIL: scan chain 2 does not run from scan_in[2] to scan_out[2]
    FAIL: 24 of 11719 scan flops are on no chain
    floorplan check: failed
    checks: FAIL ( check-floorplan-final )

The check's chain walk stopped after 1,441 flops of chain 2, at the ``QN``
net of ``operand_a_q[100]``, which drives a ``CKINVDCx16`` that the repair
had chosen. The walk followed ``INV``, ``BUF`` and ``HB`` masters only,
where the scan shift check, the rule report and the clock tree stage also
take ``CKINV`` as an inverter. It now does too, in the chain walk and the
scan-enable walk, and a case of the check's tests with a lone ``CKINVDCx16``
on a link fails while a pair passes (commit ``83de2ea``). On run 49's grade
DEF the check then passed, with chains of 1,464 to 1,465 flops. The record
of this run was not kept.

Run 50: clean ``make signoff``
------------------------------

A clean clone of ``83de2ea`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in 52 minutes. Both final DEFs are those of
run 49, byte for byte.

::

    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1464 to 1465 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,683 cells added, at most 2,400: PASS
    checks: PASS
    SIGNOFF PASS vdsp_cluster_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift: PASS, 8 chains of 1464 to 1465 flops shifted, 11 SRAM macros with no clock edge
    hold repair: 1,701 cells added, at most 2,300: PASS
    checks: PASS
    make signoff: both grades passed

.. list-table:: Release 1.8 (run 50) against release 1.7 (run 43)
   :header-rows: 1

   * - Figure
     - 1.7, 800
     - 1.8, 800
     - 1.7, 900
     - 1.8, 900
   * - Setup, SS, ``func`` / ``shift``
     - +15.6 / +923.0 ps
     - +27.6 / +936.6 ps
     - +24.3 / +930.1 ps
     - +30.0 / +939.3 ps
   * - Setup, TT and FF, ``func``
     - +54.1, +74.2 ps
     - +59.9, +77.9 ps
     - +58.7, +76.8 ps
     - +61.4, +78.2 ps
   * - Hold, FF and SS, both modes
     - +2.9, +14.3 ps
     - +1.8, +22.2 ps
     - +2.9, +13.4 ps
     - +2.9, +13.2 ps
   * - ``power_mw`` (estimate)
     - 47.17
     - 47.28
     - 53.06
     - 53.03
   * - SRAMs, of it their clock pins (``make sram-power``, estimates)
     - 31.30, 13.25
     - 31.30, 13.25
     - 35.01, 14.90
     - 35.02, 14.90
   * - Standard cells (``placed_cells``)
     - 63,516
     - 63,763
     - 64,793
     - 63,929
   * - Synthesized cells
     - 55,218
     - 55,282
     - 55,562
     - 55,590
   * - Hold-repair cells (``make cell-growth``)
     - 1,477
     - 1,683
     - 1,840
     - 1,701
   * - Cell area, SLVT share
     - 10,086 um2, 2.5%
     - 10,081 um2, 4.1%
     - 10,225 um2, 5.2%
     - 10,109 um2, 6.3%
   * - Clock skew, sign-off; skew and insertion, target check (SS, no derates)
     - 27.8; 40.8, 262.0 ps
     - 30.0; 31.8, 268.2 ps
     - 37.5; 40.0, 268.5 ps
     - 37.9; 42.1, 273.2 ps
   * - Static IR drop (estimate)
     - 0.61%
     - 0.68%
     - 0.68%
     - 0.90%
   * - Rule report; trunk nets
     - 0, 0, 0; 148
     - 0, 0, 0; 183
     - 0, 0, 0; 165
     - 0, 0, 0; 160
   * - Scan flops, chains, inverting chains
     - 11,719; 1,464 to 1,465; 0 to 6
     - 11,719; 1,464 to 1,465; 0 to 6
     - 11,719; 1,464 to 1,465; 0 to 6
     - 11,719; 1,464 to 1,465; 0 to 6
   * - Spare groups, reach, share
     - 51, 27.81 um, 0.76%
     - 51, 27.78 um, 0.76%
     - 51, 27.81 um, 0.75%
     - 51, 27.78 um, 0.75%
   * - ``[frozen]`` against release 1.2
     - 0 changes each
     - 0 changes each
     - 0 changes each
     - 0 changes each

The mend changes one gate of the detector clear and adds no flop (11,660
registers in synthesis, as in release 1.7). The rest of the differences are
those of a new placement and of the moved clock buffers. The workload is the
same, so the SRAM clock power is too. Coverage is 98.2% of lines and 96.6%
of branches on the product (97.7% and 96.4% on the grade, the sign-off
command's own measure), and the mutant check passed on both.

The SRAM gate hazards, from the sign-off command's timing tables of run 50:

.. list-table::
   :header-rows: 1

   * - Hazard
     - 800 MHz product
     - 900 MHz grade
   * - Setup of a gate's enable, worst of 11, SS / TT / FF
     - +665 / +845 / +947 ps
     - +492 / +691 / +805 ps
   * - Hold at the macros' input pins, worst, FF
     - +11.4 ps
     - +13.2 ps

``make sram-power`` ran in run 49's build, whose final DEFs and sign-off
figures are those of run 50. ``make abstract-compare`` there found each grade's abstract
equal to release 1.2's in its outline, its 592 pins and its obstructions on
M1 and M6 to M9.

In the hand-off Liberty at SS, two of the product's stream inputs load their
driver with more than 1 fF, ``s_axis_tdata[98]`` with 13.0 fF and
``s_axis_tdata[91]`` with 9.0 fF, and four of the grade's, from 5.1 fF
(``s_axis_tdata[56]``) to 14.7 fF (``s_axis_tdata[106]``). The repair
buffered these port nets away from their pins, as in release 1.4. Every
other stream input loads 0.9 fF or less. The sign-off command timed every
port against the budgets of the interface with the constraints' driver and
found them met.

Runs 51 and 52: the release runs
--------------------------------

The record of run 50 is commit ``6059fdf``. On that commit, in run 50's
checkout and build, ``signoff run signoff/vdsp_cluster.toml --release`` (run
51) and ``signoff run signoff/vdsp_cluster_900.toml --release`` (run 52)
compared the lock, the frozen drop-in and the record.

::

    run 51:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 296 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 52:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 221 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed.

Not run or not checked
----------------------

- The timing models were not compared with release 1.7's, because no target
  builds release 1.7's views. The chip is timed again with release 1.8's
  models.
- ``make hold-analysis`` and ``make hold-loads`` were not run in runs 46 to
  52; run 53 ran them (``runs/r53_rebuild_hold_1.8.rst``).
- The sign-off command's bench check does not run ``back_to_back``, which
  lives in the patch (``make bench-back-to-back`` runs it in CI).
- Macro clock-pin slews were not read one by one. The sign-off command's
  ``clocks`` and ``electrical`` checks passed on both databases.
- The grade's worst static drop, at the west side of twiddle bank 2, was not
  worked on: it is 0.90% against the goal of 1.0%.
