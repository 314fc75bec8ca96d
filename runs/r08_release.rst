Run 08: release 1.0
===================

The release run took commit ``35dd04a`` from a clean checkout. It is run 07's
design, flow and constraints with the testbench cases for DR-20 to DR-23 and
the documents of run 07 added. ``make signoff THREADS=8`` (about 39 minutes) built synthesis,
layout, the hand-off views and the rule report, ran the whole sign-off
command and the project's own checks, and then
``signoff run -j 8 signoff/vdsp_cluster.toml --release`` ran every check
again under the release bars, where nothing may be open. Both passed.

The layout is the same as run 07's to the cell: the flow repeats exactly at a
fixed thread count, and no flow input changed. Every figure that the sign-off
command records equals run 07's (the ``record`` check compared all of them
with ``runs/signoff.csv`` and passed).

``make signoff``
----------------

Excerpt of the log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  crossings    10 of 10 items passed, 217 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 511 s
    PASS  macros       7 of 7 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 771 s
    PASS  electrical   13 of 13 items passed, 888 s
    PASS  parasitics   3 of 3 items passed, 894 s
    PASS  slack        36 of 36 items passed, 897 s
    PASS  corners      11 of 11 items passed, 898 s
    PASS  rtl          6 of 6 items passed, 898 s
    PASS  gatesim      24 of 24 items passed, 1330 s
    PASS  power        4 of 4 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 1682 s
    PASS  routing      6 of 6 items passed, 1723 s
    PASS  exceptions   3 of 3 items passed, 1768 s
    PASS  clocks       16 of 16 items passed, 1768 s
    PASS  constrained  19 of 19 items passed, 1768 s
    PASS  sdc          23 of 23 items passed, 1769 s
    PASS  mutants      2 of 2 items passed, 1791 s
    PASS  ir           2 of 2 items passed, 1836 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    scan shift: PASS, 8 chains of 1458 to 1458 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    clock skew on clk       <= 80 ps    31.5 ps (232.6 to 264.1)   PASS
    insertion delay on clk  <= 350 ps   264.1 ps                   PASS
    targets: PASS

Recorded figures::

    bench_fft_cycles=3116 synth_cells=55310 die_area_um2=31376
    core_area_um2=29818 cell_area_um2=10535 wire_length_um=5.8925e+05
    power_mw=57.77 period_ns=1.25 setup_slack_ns=0.017177
    hold_slack_ns=0.016714 timed_endpoints=59692 exceptions=10

Release run
-----------

``signoff run -j 8 signoff/vdsp_cluster.toml --release`` on the same build
(27 minutes on 8 jobs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  placement    4 of 4 items passed, 164 s
    PASS  crossings    10 of 10 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  macros       7 of 7 items passed, 481 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 487 s
    PASS  parasitics   3 of 3 items passed, 730 s
    PASS  electrical   13 of 13 items passed, 730 s
    PASS  rtl          6 of 6 items passed, 730 s
    PASS  slack        36 of 36 items passed, 734 s
    PASS  corners      11 of 11 items passed, 734 s
    PASS  routing      6 of 6 items passed, 1302 s
    PASS  power        4 of 4 items passed, 1324 s
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  drc          3 of 3 items passed, 1534 s
    PASS  exceptions   3 of 3 items passed, 1562 s
    PASS  constrained  19 of 19 items passed, 1562 s
    PASS  clocks       16 of 16 items passed, 1563 s
    PASS  sdc          23 of 23 items passed, 1563 s
    PASS  ir           2 of 2 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 1607 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its report marks the run as a release, with no check left out. The bench
check ran the twelve lines with the DR-20 to DR-23 cases, coverage read 98.2%
of lines and 96.6% of branches, and the mutant check caught 29 of 30 and 19
of 20 (survivors 18 and 110, as in run 07).

Results
-------

.. list-table:: Targets against the release run
   :header-rows: 1

   * - Target
     - Limit
     - Run 08
   * - core clock, SS, ``func`` setup
     - 1.25 ns
     - +17.2 ps (TT +55.9, FF +75.3); ``shift`` +925.5 ps
   * - hold
     - met, also at FF
     - +16.7 ps at FF, +31.3 ps at TT, +51.2 ps at SS, both modes
   * - transform time
     - at most 3,300 cycles
     - 3,116
   * - instances
     - about 55,000
     - 55,310 at synthesis, 69,929 routed
   * - outline, starting utilization
     - 1.25:1, 44%
     - 198.080 x 158.400 um, 44.0%
   * - die-area goal
     - 30,600 to 31,700 um2
     - 31,376 um2
   * - SLVT share
     - at most 28%
     - 2.0%
   * - ``clk`` skew, insertion delay
     - 80 ps, 350 ps
     - 31.5 ps, 264.1 ps (target check); 28.7 ps skew by the sign-off command
   * - static drop (estimate)
     - 3% per rail
     - 0.67% VDD, 0.68% VSS
   * - rule report
     - zero of each
     - 0, 0, 0

Open or estimated at the release: the SRAM views are typical only, so the
drop, the power and the SRAM paths are estimates; the deck ran on 64 of 320
windows as the command draws them; mutants 18 and 110 survive the cluster
bench (the testbench notes give the reasons); mirrored copies put their pins
off the chip's M4 or M5 tracks.
