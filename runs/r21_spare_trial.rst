Runs 21 to 24: the spare-cell trial and the first release 1.4 layouts
=====================================================================

Release 1.4 gives both grades spare cells in the base layers, so that a later
change can be made in the metal layers alone (*Grundyism-VDSP cluster design
specification*, Floorplan, Spare cells). Before the layout depended on them, a
few spare groups went into a copy of release 1.2's final database, and every
check that reads the netlist or the clocks was run on it. Then both grades
were laid out twice before the settings that run 25 signed off.

Runs 21 and 22: the trial
-------------------------

``make spare-trial`` reads release 1.2's final database (``make
release-1.2``), takes out the fill, puts four groups where only fill stood,
wires them and routes the new nets alone, and puts the fill back
(``flow/spare_trial.tcl``, with the group code of ``flow/spares.tcl``). The
tree and the chains of that database exist already, so the trial hangs each
spare flop on the nearest leaf of its clock that passes no clock gate, puts it
into a chain after the nearest chain flop whose ``QN`` drives the next flop's
``SI`` directly (never after the first flop of a synchronizer), and takes the
nearest scan-enable leaf with fewer than 24 loads. ``make
spare-trial-signoff`` then runs ``structure``, ``equiv``, ``rtl``,
``gatesim``, ``constrained``, ``clocks``, ``electrical`` and ``lvs`` with
``--only`` into ``build/spare_trial/signoff`` (configuration
``signoff/vdsp_cluster_spare_trial.toml``), and ``make spare-trial-checks``
runs the scan-shift simulation, the floorplan and scan check, the four-state
reset simulation and CI's equivalence step (``make lec``) on the trial's
database.

Run 21 took groups g00, g24, g36 and g41 of the 7 x 6 grid that the layout
had then; run 22 repeated it after the grid became 8 x 6, with the groups
that the committed ``make spare-trial`` takes: g00 at the keep-out's corner,
g19 inside the grid, g41 beside the bus port (with its two ``hclk`` flops)
and g47 at the north-east corner. Both gave the same verdicts. Run 22:

::

    spares: g00 at (11.56 24.03), 5.51 um wide, 12 cells, 9.2 um from its grid point
    spares: g19 at (83.21 66.42), 5.51 um wide, 12 cells, 1.2 um from its grid point
    spares: g41 (bus port) at (19.93 142.83), 11.34 um wide, 22 cells, 13.2 um from its grid point
    spares: g47 at (181.06 143.10), 5.51 um wide, 12 cells, 0.0 um from its grid point
    router: 0 violations

The eight checks (``make spare-trial-signoff``):

::

    PASS  structure    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 344 s
            note: compared only with scan_en = 0
    PASS  electrical   13 of 13 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  rtl          6 of 6 items passed, 586 s
    PASS  gatesim      24 of 24 items passed, 864 s
    PASS  constrained  19 of 19 items passed, 1448 s
    PASS  clocks       16 of 16 items passed, 1448 s
    SIGNOFF PARTIAL vdsp_cluster_spare_trial (not signed off): 8 passed; not run: lock, design, ...

The project's checks (``make spare-trial-checks``):

::

    scan shift: PASS, 8 chains of 1458 to 1462 flops shifted
    scan chains: [1459, 1458, 1459, 1458, 1458, 1458, 1458, 1462]
    scan enable: 552 nets reach 11670 scan flops, at most 24 loads a net (bound 24)
    floorplan check: passed
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    spare trial checks: all passed

The last line includes CI's equivalence step (``make lec`` on the trial's
DEF against the RTL, scan held off), which proved the netlist equal.

No check objected to a spare, so the trial forced no redesign, no
``[[allow]]`` entry, no pending row and no kind left out of the mix. What it
settled:

- Spare flops are scan flops (``SDFHx1``) on the clock port's net before the
  tree is built, so that the tree builder balances them in as sinks of an
  ungated branch, ``clk`` in every group and ``hclk`` in the groups beside
  the bus port. The trial's flops on existing leaves passed ``clocks``, and
  the equivalence checks compared functional mode with ``scan_en`` held at
  0, where a spare flop feeds nothing that is compared.
- Spare flops are stitched by location with the other flops, so the chains
  stay balanced (the trial's chains held 1,458 to 1,462 flops, within 0.3%)
  and a spare that a change uses stays scanned. The trial first put a flop
  on a scan-enable leaf that had 24 loads already and the floorplan and scan
  check failed on 25; the layout builds the scan-enable tree with the spare
  flops in it.
- One tie-low cell per group drives every spare input, the flops' ``D``
  included; the tie-high cell is left free for a change that needs a
  constant one. ``structure`` found no constant output, no undriven net and
  no net with several drivers on the spares, and ``electrical`` no limit
  missed on the tie nets (19 loads, 39 in a group beside the bus port).
- The tie cells, the gates and the tie nets are held from every repair
  (dont_touch). The database refuses a new pin on a held net, so a group
  is wired first and held afterwards, and an ECO lifts the hold on what it
  uses.
- Spares are fixed (``FIRM``) in their places. The placer pads each listed
  cell apart, so two listed spares side by side need two free sites between
  them, not one; with one, the trial's placement check failed (DPL-0033).

Run 23: the first layouts, 7 x 6 grid
-------------------------------------

Both grades through the whole flow with 42 groups on a 7 x 6 grid, each at
the free place nearest its grid point. The target check failed the reach on
the grade's database, every kind between 30.4 and 30.8 um, at cells between
twiddle banks 1 and 2: three grid points of that grid fall on the twiddle
banks, and their groups stood 5 to 8 um off them, to the west and east. The
grade also added 3,540 hold-repair cells, over its 3,500.

Run 24: 8 x 6 grid and reach top-up
-----------------------------------

The grid became 8 x 6, whose columns miss the twiddle banks, and a group is
added at a time wherever a row point is still more than 29 um from the
farthest cell of its nearest group (``spare_reach_aim``; three groups, g48 to
g50, on both grades: 51 groups, 652 cells). The reach then held on both
grades (27.8 um at most on the product), but the product added 3,474
hold-repair cells against its 3,400 (the grade 3,378). By what each chain of
hold cells drives (the reading that ``make hold-loads`` now makes), the
product's ended 1,624 on scan inputs, 997 on logic, 666 on functional ``D``
pins and 168 on SRAM pins; runs 14 and 17 had shown that
about nine in ten hold cells on scan inputs are not needed at sign-off.

So the hold repairs before routing leave the scan inputs to the repair on
extracted wires (``leave_scan_input_hold`` in ``flow/closing.tcl``). The
same layouts then added 3,046 (product) and 2,772 (grade) hold cells, and run
25 signed them off (``runs/r25_release_1.4.rst``). Run 33 found later that
only the repairs on the placement estimate call it: the repair on global
routes still repairs scan inputs (``runs/r33_hold_analysis_1.4.rst``).
