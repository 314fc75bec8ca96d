Run 36: SRAM clock power of release 1.4
=======================================

Release 1.4's routed product was rebuilt from its commit ``d389797`` at 8
threads (``make release-1.4``). Its final DEF is byte for byte run 32's
(sha256 ``e9986980...``). The sign-off command's power check ran on it alone
(``signoff run signoff/vdsp_cluster.toml --only power`` in that work tree) and
gave ``power_mw`` 57.618, as run 25 did. ``make sram-power`` split the SRAMs'
part of it, and ``make check-sram-clock`` on release 1.4's RTL counted each
bank's accesses in the same workload run. The SRAM model is typical-only, so
every power figure here is an estimate.

Clock pin power
---------------

The macro's Liberty model charges 1.345 pJ on each rising and each falling
edge of ``clk``, with no ``when`` condition, so an idle cycle costs as much as
a read. In the workload run every clock pin toggles at 799.9 MHz.

.. list-table:: SRAM instances, release 1.4, workload run (``make sram-power``)
   :header-rows: 1

   * - Instances
     - Power (mW)
     - Clock pin, internal (mW)
     - Rest (mW)
     - Chip enable high
     - Clock pin if gated (mW)
   * - each sample bank (8)
     - 2.292 to 2.297
     - 2.152
     - 0.141 to 0.145
     - 62.6%
     - 1.347
   * - twiddle bank 0
     - 2.293
     - 2.152
     - 0.141
     - 43.3%
     - 0.931
   * - twiddle bank 1
     - 2.291
     - 2.152
     - 0.139
     - 28.4%
     - 0.610
   * - twiddle bank 2
     - 2.291
     - 2.152
     - 0.139
     - 43.2%
     - 0.930
   * - all eleven
     - 25.230
     - 23.669
     - 1.561
     -
     - 13.249

The SRAM group of run 25's power table (41.73 mW) is these 25.23 mW plus the
1.5 mW that the limits add to each macro instance. The rest is leakage
(0.129 mW a macro) and the internal power of the other pins.

Accesses
--------

``make check-sram-clock SRAM_CLOCK_RTL=build/release-1.4/rtl`` counted, over
the workload run's 5,724 core cycles:

.. list-table::
   :header-rows: 1

   * - Bank
     - Reads
     - Writes
     - Accesses
     - Counted in the plan
   * - each sample bank
     - 1,792
     - 1,792
     - 3,584
     - 3,584
   * - twiddle bank 0
     - 2,220
     - 256
     - 2,476
     - 2,474
   * - twiddle bank 1
     - 1,368
     - 256
     - 1,624
     - 1,624
   * - twiddle bank 2
     - 2,218
     - 256
     - 2,474
     - 2,474

Twiddle bank 0 reads twice more than the count from the specification's
exponents, which took the transform alone, and the duty of the chip enables
in the power check agrees with these counts.

Saving
------

A macro clocked only in the cycles that read or write it would draw 13.25 mW
at its clock pins instead of 23.67, a saving of 10.42 mW at 800 MHz (the
plan's derivation gave 10.4), before the power of the gates and their buffers.
At 900 MHz the clock pins' part scales with the frequency, about 11.7 mW. The
analysis agrees with the derivation, so the plan and its power goals (49.0 mW
for the product, 55.0 mW for the grade) stand.

Hazards that the layout must meet, and where release 1.6's record shows them:

- the gate's enable must settle before the clock edge at the gate, which comes
  before the edge at the macro (clock-gating setup in the timing report);
- the macro's clock-pin slew must stay within the ``clocks`` check's bound at
  typical and within the macro's Liberty limit at every corner;
- the tree must balance the macro pins through their gates, with skew and
  insertion delay measured over flops and macro pins together;
- hold at the macro's input pins must be met against the gated clock;
- the net from each gate to its buffer is a clock trunk and is routed on M6 and
  M7, counted by the rule report.
