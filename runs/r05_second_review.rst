Run 05: synchronous core reset, outline on the reserved-track pitch
===================================================================

A second review of the architecture gave six cases (DR-13 to DR-18 in the
design review table). Two needed changes: the core reset now asserts at a
clock edge (DR-17), and the outline and the M6 and M7 tracks were put on the
reserved-track pitch (DR-18). This run took the changed RTL (commit
``87de0d8``, 53,118 standard cells at synthesis, 11,655 registers) to GDS with
the scripts of commit ``373fbfb`` on 8 threads, in about 6 minutes from
synthesis to the hand-off views, and ran the whole sign-off command on it with
``--record``.

What changed between runs 04 and 05:

- ``reset_sync`` is a chain of plain flops. The handshake outputs come from
  flops cleared one edge before the rest of the core, and the core reset
  lasts three edges at least. The bus crossing's flush handshake carries a
  phase bit.
- The die is 195.840 x 156.800 um (612 x 490 reserved pitches) and the M6 and
  M7 tracks start 0.160 um from its edge.
- The grid stage keeps every M8 landing of a moved stack 80 nm from the M8
  straps, which removed the M8.S.5 markers of run 04.
- A trunk repair stage (``5_3_trunks``) routes again any clock trunk net that
  the router took below M6.

Failures on the way
-------------------

Each of these stopped a stage or a check, and the fix went into the next try.

- Placement stopped on an unconstrained endpoint, ``u_reset.u_first/D``. The
  old synchronizer took ``rst_n`` on an asynchronous pin. On a D pin the path
  needs a launching clock, so ``rst_n`` got an input delay of zero beside its
  delay bound.
- Detailed routing left 1,015 violations (535 M8 spacing, 480 V8 cut
  spacing), all in the power grid: the first M8 clearance rule looked only at
  strap ends, so some stacks moved toward a strap side and their landings came
  12 nm from it. The rule now covers every side of a strap; routing then had
  no violation.
- The rule report counted 12 clock trunk segments below M6, all in one net
  (``clknet_0__012002_``, behind the clock gate of a register-file quarter).
  The router had stepped down to M4 and M5 to change M6 tracks beside a
  supply stack. Routing the net again with the same guides gave the same
  detour; with M2 to M5 blocked over it the net stayed on M6 and M7. That is
  now the ECO stage ``5_3_trunks``; the report shows 0.
- A partial sign-off run failed ``ir``: its workload simulation of the final
  netlist, which starts from random flop states, met a bench check that
  wanted the handshakes low at the first edge after power-up. The
  specification promises that only after the third edge that samples
  ``rst_n`` low, and the bench now follows it.

Flow figures
------------

From each stage's own report (setup at SS, hold at FF, ``func``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Cell area (um2) / utilization
   * - placement
     - +29.5
     - 0
     - n/a
     - n/a
     - n/a
     - 45.4% of the core (47.0% with padding)
   * - tree and repair
     - +17.2
     - 0
     - +18.8
     - n/a
     - n/a
     - 13,953 / 48%
   * - global route
     - +17.6
     - 0
     - +18.2
     - 0 (542 edges over adjusted capacity, all with free tracks)
     - n/a
     - 14,048 / 48%
   * - detailed route and trunk repair, extracted
     - +23.1
     - 0
     - +13.6
     - 0
     - 0
     - 14,048 / 48%

The final database has 65,792 standard cells (3.0% SLVT). The grid stage
moved 7,034 via stacks off reserved M6 tracks or away from M8 straps and left
none out. The rule report counts 0 clock trunk segments below M6 in 201
trunk nets, 0 listed cells without a free site on each side, and 0 block
wires or vias in the 490 M6 and 612 M7 reserved tracks.

Sign-off
--------

The whole run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 8 jobs,
about 48 minutes) gave SIGNOFF PASS. Excerpt of its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  lvs          7 of 7 items passed, 492 s
    PASS  crossings    10 of 10 items passed, 580 s
    PASS  macros       7 of 7 items passed, 716 s
    PASS  rtl          6 of 6 items passed, 884 s
    PASS  electrical   13 of 13 items passed, 1342 s
    PASS  parasitics   3 of 3 items passed, 1348 s
    PASS  slack        36 of 36 items passed, 1352 s
    PASS  corners      11 of 11 items passed, 1352 s
    PASS  routing      6 of 6 items passed, 1395 s
    PASS  power        4 of 4 items passed, 1686 s
    PASS  gatesim      24 of 24 items passed, 1704 s
    PASS  ir           2 of 2 items passed, 1993 s
    PASS  drc          3 of 3 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2095 s
    PASS  exceptions   3 of 3 items passed, 2833 s
    PASS  constrained  19 of 19 items passed, 2834 s
    PASS  clocks       16 of 16 items passed, 2834 s
    PASS  sdc          23 of 23 items passed, 2835 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdsp_cluster: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks after it::

    scan shift: PASS, 8 chains of 1456 to 1457 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    targets: PASS

Slack at sign-off (extracted, 5% derates), worst in each mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - ``func`` setup (ps)
     - +22.7
     - +57.5
     - +73.3
   * - ``func`` hold (ps)
     - +41.7
     - +23.7
     - +12.6
   * - ``shift`` setup (ps)
     - +941.4
     - +1,025
     - +1,069.9
   * - ``shift`` hold (ps)
     - +41.7
     - +23.7
     - +12.6

The worst ``func`` setup path is ``hresetn`` into the request crossing's
reset synchronizer, timed as a bus input of 1.1 ns. The static drop is 0.67%
on VDD and 0.74% on VSS, and the power at the workload 57.7 mW; both rest on
the typical-only SRAM views and are estimates. The ``clk`` skew is 53.2 ps
and its insertion delay 202.1 ps by the project's target check (SS,
extracted, no derates), and the sign-off command's port-register skew is
12.7 ps. Coverage is 98.7% of lines and 97.9% of branches. The mutant check
caught 29 of 30 in its general draw and 19 of 20 in the control draw; the two
survivors are explained in the testbench notes, and the bus port bench kills
one of them. The deck ran on 64 of the die's 320 windows, as the command
draws them.

``runs/signoff.csv`` holds the run's recorded figures: 53,118 synthesized
cells, die 30,708 um2, cell area 10,047 um2, 561,261 um of wire, 57.68 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - standard cells at synthesis
     - 53,285
     - 53,118
   * - die (um)
     - 195.696 x 156.600
     - 195.840 x 156.800
   * - setup WNS at sign-off, ``func`` SS (ps)
     - +28.5
     - +22.7
   * - hold WNS at sign-off, ``func`` FF (ps)
     - +12.6
     - +12.6
   * - ``shift`` hold
     - -177.8 (two ``hresetn`` paths)
     - +12.6 (FF); no miss
   * - M8.S.5 markers (sign-off windows)
     - 14
     - 0
   * - trunk segments below M6 (rule report)
     - 0
     - 0 after the repair stage (12 before it)
   * - sign-off verdict
     - FAIL (rtl, drc, slack, exceptions, record)
     - PASS
