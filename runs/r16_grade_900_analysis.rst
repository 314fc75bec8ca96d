Run 16: release 1.2 at 1.111 ns
===============================

The 900 MHz grade is to be built from release 1.2's RTL in 1.2's outline and
pins. Before any fix we placed release 1.2's own synthesized netlist (built by
``make release-1.2`` from ``eb1743a``) with the product's settings, gave it
its clock tree, and timed it at the grade's constraints: ``clk`` at 1.111 ns
with 33.4 ps of setup uncertainty, ``hclk`` at 2.222 ns, and the
``clk``-to-``hclk`` bound at one core period. This is ``make analysis-900
THREADS=8`` on the work tree that became ``d3f5e07``, whose ``rst_n`` bound
did not yet name ``-to [get_clocks clk]``, which times the same paths. Each database was timed at the slow corner on the
placement estimate by ``scripts/stage_groups.tcl``, once with and once
without parasitics, and ``scripts/stage_report.py`` grouped the endpoints.

The before column is run 14's database (release 1.2 at 1.25 ns), which the
product's build on this branch gives again byte for byte; ``make
stage-groups`` timed it the same way.

Stage groups
------------

Worst setup slack in ps, and the failing endpoints where there are any. The
placement stage repairs setup against the constraints it is given, so run 16's
placement is already repaired for 1.111 ns.

.. list-table:: Worst slack by stage group, SS, placement estimate
   :header-rows: 1

   * - Group
     - Run 14, placed
     - Run 14, clock tree
     - Run 16, placed
     - Run 16, clock tree
   * - butterfly adders, E7 and E8
     - +59.1
     - +32.0
     - +9.6
     - +37.4
   * - multiply, E5 and E6
     - +78.3
     - +24.7
     - -9.4 (5 endpoints)
     - +19.1
   * - bundle register and ``bundle_ready``, E0
     - +96.5
     - +66.7
     - +32.2
     - +69.5
   * - ``hresetn`` into the crossing reset synchronizers
     - +83.6
     - +16.4
     - +69.6
     - +13.6
   * - block-exponent detector
     - +178.1
     - +118.1
     - +66.1
     - +67.2
   * - output stream FIFO
     - +116.8
     - +134.9
     - +19.7
     - +86.6
   * - input stream FIFO
     - +189.3
     - +166.7
     - +153.8
     - +118.0
   * - slot pipeline, E1 onward
     - +227.1
     - +126.1
     - +57.2
     - +103.8
   * - bank scheduler, E2 to E4
     - +258.1
     - +256.3
     - +174.2
     - +174.6
   * - store data (``u_ls_write``)
     - +191.6
     - +151.8
     - +9.2
     - +213.2
   * - bus port registers, ``hclk``
     - +817.6
     - +834.7
     - +591.7
     - +563.7
   * - bus port outputs, ``hclk``
     - +1137.5
     - +1079.2
     - +817.7
     - +789.1
   * - crossings, ``clk`` to ``hclk``
     - +926.4
     - +671.0
     - +794.6
     - +541.6
   * - crossings, ``hclk`` to ``clk`` (``hresetn`` aside)
     - +940.0
     - +758.2
     - +936.7
     - +795.7
   * - inputs: bundle, input stream, output stream (``m_axis_tready``)
     - +419.6, +189.3, +96.5
     - +351.9, +166.7, +66.7
     - +345.4, +153.8, +19.7
     - +300.4, +118.0, +69.5
   * - outputs: ``bundle_ready``, ``s_axis_tready``, output stream
     - +453.9, +501.2, +116.8
     - +416.5, +425.2, +191.7
     - +442.8, +366.9, +145.6
     - +377.0, +306.3, +130.6
   * - all endpoints
     - +59.1
     - +16.4
     - -9.4 (5 endpoints, -17 ps total)
     - +13.6

Every group not listed, the register file among them, keeps over 120 ps in
both runs.

The five failing endpoints at placement are sum registers of the first
multiplier stage (``g_four.g_lane[2].u_cmul.sum_q``), from the operand
registers. Their paths have a median depth of 16 cells, 13% LVT, 60% RVT and
27% SLVT, 81% of their cells at the smallest drive (x1), and the wires add 11%
to their delay (the placement estimate against no parasitics at all). They
pass after the tree, where the repair that follows it resizes them: the group
reads +19.1 ps.

The worst path after the tree is ``hresetn`` into the request FIFO's reset
synchronizer, at +13.6 ps (+16.4 ps in run 14). It is one buffer deep. Its
budget starts at the mean ``hclk`` arrival at the bus port's registers
(88 ps) plus the 1.1 ns input delay, and ends at the 1.25 ns bound, so the core
period does not enter it. The same holds for the other bus inputs into
``hclk`` registers, which lose 278 ps of the shorter bus period and still
keep over 560 ps.

For scale, release 1.2's own placed database, timed in place at 1.111 ns
with no repair (``scripts/stage_groups.tcl`` on ``3_place.odb`` of ``make
release-1.2``, ``SPEED_GRADE=900``), read -75.8 ps with 174 failing
endpoints: 144 in the multipliers, 28 in the butterfly adders, one at
``u_bundle.ready_q`` from ``m_axis_tready`` and one at ``m_axis_tdata[38]``.
That is about the loss that run 06's slacks predict when 139 ps is taken from
every stage, and the placement repair recovers it.

Cells and threshold voltages
----------------------------

.. list-table:: Standard cells (no taps or fill), slow-corner placement databases
   :header-rows: 1

   * - Database
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Run 14, placed
     - 60,976
     - 7.7%
     - 89.5%
     - 2.8%
   * - Run 14, clock tree
     - 63,465
     - 5.9%
     - 91.5%
     - 2.6%
   * - Run 16, placed
     - 61,150
     - 9.7%
     - 86.8%
     - 3.6%
   * - Run 16, clock tree
     - 64,392
     - 10.8%
     - 84.3%
     - 4.9%

Global routing of the placement, for its congestion report only, left 539
gcell edges over the adjusted capacity, all with free tracks (477 in run 14).
The target check on the clock-tree database passed (skew 31.6 ps, insertion
259.1 ps, on the placement estimate).

Plan
----

- Synthesize the grade's netlist at its own period. The failing paths at
  placement come from a netlist mapped for 1.25 ns, and the grade's
  constraints give synthesis the period through ``SPEED_GRADE``.
- Keep the product's settings otherwise. The timing repair already puts
  SLVT where it is needed (4.9% of the cells, against 28% allowed), and sizes
  the multiplier paths after the tree. Placement density stays, since there
  was no overflow and the congestion moved little. The tree stays balanced:
  the worst path is the ``hresetn`` bound, which counts from ``hclk``'s own
  arrival, so skew on ``clk`` would not help it.

Run 17 is that run.

Not run here: routing, sign-off and the hand-off views of this database.
