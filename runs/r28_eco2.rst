Runs 28 to 31: ECO 2 in metal only on release 1.4
==================================================

ECO 2 makes unmapped bus offsets (0x010 to 0x3FC) end with the two-cycle
ERROR, as a transfer that is not an aligned word does (*Grundyism-VDSP cluster
interface*, Unmapped offsets). It is made on each grade's release 1.4 final
database with the spare cells alone, in the metal layers.

RTL and bench
-------------

The changes are patches in ``eco/``, which ``make`` applied to copies under
``build/eco2`` and ``build/grade-900/eco2``. ``eco/rtl.patch`` decodes
``unmapped = ~haddr[10] & (haddr[9:4] != 0)`` at the address phase and ORs
it into the bus port's refusal term, so every outcome of a refused transfer
follows unchanged. ``eco/tb.patch`` widens the
bus item's prediction, turns the locked bench's unmapped checks into ERROR
checks, moves its filler writes (a write to 0x010 that a refused-transfer or
reset case meets) to a write of 0 to ``STATUS``, and adds the directed cases
listed in ``tb/README.rst`` of the patched copy. The bus port bench and the
answer-reset bench are patched too: the bus port bench's words 4 to 7, which
it used for word transfers, are unmapped now.

The patched bench was run once on release 1.4's RTL (today's ``rtl/``, a copy
with only ``eco/tb.patch`` applied), in Verilator and in the four-state
simulator, with the bench's 20-mismatch limit lifted in a copy to see every
case. Bench runs 9, 10 and 11 (``resets`` and ``registers``) failed in both;
the first failure of each case:

::

    registers, decoding            refused READ at 00000010 (hsize 2): hrdata 000001ff in its response
    unmapped offsets               refused WRITE at 00000010 (hsize 2) got OKAY
    neighbours and aliases         refused READ at fffff810 (hsize 2): hrdata ffffffff in its response
    queue places                   behind a held table write 3 FRAME writes were taken with no wait state
                                   with unmapped writes between them, 5 without
    full queue, unmapped           refused READ at 4cf163bc (hsize 2): hrdata 5ac9a5c5 in its response
    traffic during a core reset    refused WRITE at 4189b89c (hsize 2) got OKAY
    hresetn pulses 9 to 12         refused READ at 25f8e288 (hsize 2): hrdata 22b19241 in its response
    rst_n pulses 9 to 12           refused transfer with rst_n falling in its response did not end with ERROR

The unmapped-and-misaligned case passes on release 1.4, as it must: the shape
alone refuses those. On the unpatched RTL the patched bus port bench fails
all 40 seeds of a short run and the patched answer-reset bench 33 of 40 in
each simulator. On the patched RTL every bench run passes in both
simulators and on the three-lane build, the bus port bench passes 400 seeds
and the answer-reset bench 40 of 40 in each simulator; mutant 111 on the
patched copy is caught in all 40 four-state seeds (``make
eco-bench-answer-mutant``).

Nine mutants of the patched decode were each caught by the patched bench
(bench runs failing; bus port bench and four-state answer-reset bench seeds
failing of 40):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench runs
     - Bus port
     - Answer-reset
   * - ``haddr[10]`` ignored
     - 1, 2, 3, 7, 9, 10, 11
     - 40
     - 38
   * - ``haddr[9]`` dropped
     - 10, 11
     - 40
     - 0
   * - ``haddr[4]`` dropped
     - 10, 11
     - 40
     - 1
   * - ``haddr[6]`` dropped
     - 9, 11
     - 39
     - 3
   * - decode from the data-phase register
     - 9, 10, 11
     - 40
     - 35
   * - ``haddr[10]`` inverted
     - 1, 2, 3, 7, 9, 10, 11
     - 40
     - 40
   * - whole decode inverted
     - all 12
     - 40
     - 40
   * - range starting at 0x014
     - 11
     - 34
     - 0
   * - ``hrdata`` not cleared by an unmapped read
     - 9, 10, 11
     - 40
     - 30

These mutant runs were made once, on copies outside the build folder. Later,
``make eco-mutants`` (``eco/eco2_mutants.tsv``, ``scripts/make_mutant.py``,
and a CI step) was written to repeat the bus port column: at 40 seeds it
caught the nine mutants in the same counts as the table (39 for ``haddr[6]``
dropped, 34 for the range starting at 0x014, 40 for the others), and it
failed as it should when given the tenth mutant of its table, an equivalent
form of the decode (``|haddr[9:4]``), which no seed catches. The bench runs
and the answer-reset column have no make target. Weaknesses of the bench
patch:
a filler write is shown to reach the core by bus order, and only the
queue-places case sees one arrive directly; that case compares a count of
five with a count taken on this RTL, not with the interface document's bound
of at least four; an unmapped transfer in the first cycle after the core
reset's release reaches ``hclk`` is left to chance in the cluster bench (the
bus port bench counts 957 such transfers in 400 seeds); the 0x014 boundary
mutant is caught only by the directed accesses at 0x010.

Layout: the change on spare cells
---------------------------------

``flow/eco2_gates.tcl`` gives the core logic ``haddr[0] | unmapped`` in place
of ``haddr[0]``, which feeds nothing but the refusal, so the netlist's own
refusal gates stay as synthesis made them. ``make eco-final`` mapped its nine
gates onto the free spares nearest the mean of their connections, on both
grades the same ones (distance in um from the spare's centre to the mean of
the pins it joined, product / grade):

.. list-table:: Spares used by ECO 2
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Distance
   * - ``clear_54``
     - NOR of ``haddr[5:4]``
     - ``spare_g48_nor2_0``
     - 3.2 / 3.0
   * - ``clear_76``
     - NOR of ``haddr[7:6]``
     - ``spare_g42_nor2_0``
     - 19.3 / 19.5
   * - ``clear_98``
     - NOR of ``haddr[9:8]``
     - ``spare_g42_nor2_1``
     - 18.9 / 19.4
   * - ``set_74``
     - a bit of ``haddr[7:4]`` set
     - ``spare_g42_nand2_0``
     - 10.3 / 10.3
   * - ``set_98``
     - a bit of ``haddr[9:8]`` set
     - ``spare_g42_inv1_2``
     - 2.4 / 2.4
   * - ``clear_94``
     - ``haddr[9:4]`` all clear
     - ``spare_g42_nor2_2``
     - 2.2 / 2.2
   * - ``unmapped``
     - NOR of ``haddr[10]`` and ``clear_94``
     - ``spare_g41_nor2_2``
     - 25.6 / 26.2
   * - ``served``
     - NOR of ``haddr[0]`` and ``unmapped``
     - ``spare_g40_nor2_2``
     - 11.8 / 11.8
   * - ``refused_0``
     - ``haddr[0] | unmapped``, to the refusal's two loads
     - ``spare_g40_inv1_0``
     - 8.5 / 8.5

No cell was added, removed, moved, resized or turned; 21 nets were routed
again (the nine new nets, the eight buffered address nets that gained or lost
loads, and the four groups' tie-low nets), with 0 router violations. The
worst setup path through the spares at the layout's own extraction is
``haddr[5]`` to ``u_ahb.hrdata[18]`` at +644.8 ps (product); the bus port's
worst ``hclk`` setup went from +804.8 to +644.8 ps on the product and from
+624.7 to +462.1 ps on the grade, and hold stayed at +4.0 and +4.1 ps. No
further spare was needed for timing, slew or hold.

A first sign-off of the product's ECO configuration with ``--only
frozen,structure,equiv`` on the working build passed: ``frozen`` 8 of 8
(base_layers, ports, pins, pin_order, outline, clock_tree, M8, M9),
``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` 0,
``nets_rerouted`` 21, and ``equiv`` against the patched RTL's netlist.

Runs 28 and 29: whole sign-off runs of the ECO configurations
-------------------------------------------------------------

Run 25's build was copied into a clean checkout of ``48806e3`` (the flow that
made it unchanged, so no stage was redone), where ``make eco-synth
eco-handoff`` built each grade's ECO and its views and ``make eco-checks``
ran the project's checks on both ECO databases. Then ``signoff run
signoff/vdsp_cluster_eco2.toml --record`` (run 28) and ``signoff run
signoff/vdsp_cluster_900_eco2.toml --record`` (run 29) ran every check. The
bench, coverage and mutant checks ran the patched bench on the patched RTL,
and ``equiv`` and ``rtl`` compared the final netlist with the patched RTL's
netlist and with the patched RTL. This is not release 1.5's sign-off in full,
which wants ``make signoff`` of all four configurations from one clean
checkout before the ``--release`` runs; run 25 built the release half of it
from a clean checkout, and this checkout copied that build.

Run 28, the product's ECO:

::

    PASS  frozen       8 of 8 items passed
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` against release 1.4's final DEF: base_layers, ports, pins,
pin_order, outline, clock_tree, layer/M8 and layer/M9, 0 changes each;
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 21. Run 29, the grade's ECO,
likewise: SIGNOFF PASS, 29 passed, the same ``frozen`` items with 0 changes
each against the grade's release 1.4 final DEF, the four cell counts 0 and
``nets_rerouted`` 21; setup +16.6 ps at SS (``shift`` +923.5 ps), hold +4.1 ps
at FF and +18.4 ps at SS, power 64.97 mW (goal 66.0), IR drop 0.78%.

The project's checks on the ECO databases, both grades alike but for the hold
figure:

::

    scan shift: PASS, 8 chains of 1465 to 1466 flops shifted
    reset x: PASS, control outputs known for 400 cycles after reset, reset values as specified
    spare inv1 count                  one in every group       59, 2 used, 57 free     PASS
    spare nand2 count                 one in every group       59, 1 used, 58 free     PASS
    spare nor2 count                  one in every group       59, 6 used, 53 free     PASS
    spare reach                       not held on an ECO       -                       -
    targets: PASS
    floorplan check: passed
    hold repair: 3,046 cells added, at most 3,400: PASS
    checks: PASS

.. list-table:: ECO 2 (run 28) against release 1.4 (run 26), the product
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 2
   * - Setup, SS, ``func`` / ``shift``
     - +29.4 / +935.9 ps
     - +29.3 / +938.9 ps
   * - Setup, TT and FF, ``func``
     - +62.0, +79.5 ps
     - +62.0, +79.5 ps
   * - Hold, FF and SS, both modes
     - +3.7, +20.3 ps
     - +3.7, +20.3 ps
   * - Standard cells, cell area
     - 65,138, 10,169.9 um2
     - 65,138, 10,169.9 um2
   * - Spare cells used
     - none
     - 9 (6 NOR2, 1 NAND2, 2 INVx1)
   * - Power (clock tree 3.08, SRAMs 41.73, registers 7.45, spares 0.05 mW in both)
     - 57.62 mW
     - 57.62 mW
   * - Wire length, vias
     - 569,962 um, 804,439
     - 570,162 um, 804,523
   * - Clock skew (sign-off), insertion delay
     - 28.0 ps, 238.7 ps
     - 28.0 ps, 238.7 ps
   * - Static IR drop
     - 0.67%
     - 0.67%
   * - Rule report
     - 0, 0, 0
     - 0, 0, 0
   * - ``frozen``
     - 0 changes each, against release 1.2
     - 0 changes each, against release 1.4
   * - ``bench_fft_cycles``
     - 3,116
     - 3,116

Runs 30 and 31: the ECO configurations with ``--release``
---------------------------------------------------------

The rows of runs 28 and 29 are commit ``69b4651``. On the same build, with
the checkout at that commit, ``signoff run signoff/vdsp_cluster_eco2.toml
--release`` (run 30) and ``signoff run signoff/vdsp_cluster_900_eco2.toml
--release`` (run 31) compared the record:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vdsp_cluster_900_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5 still wanted ``make signoff`` of all four configurations from one
clean checkout, after which its ``--release`` runs were made again: runs 32,
34 and 35 (``runs/r32_release_1.5.rst``).

After the release
-----------------

After release 1.5 the RTL and bench patches were folded into ``rtl/`` and
``tb/``, and the patches, ``flow/eco2_gates.tcl`` and both ECO configurations
left the main line (release 1.5 is built from ``1f3d1b3``). ``make
decode-mutants`` now makes the nine decode mutants of
``tests/cases/decode_mutants.tsv`` on copies of ``rtl/`` and runs the bus
port bench on each, as a CI step in place of ``make eco-mutants``. The
bench in ``tb/`` is release 1.5's, so the weaknesses listed above apply to
it.
