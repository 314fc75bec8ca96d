Run 37: first layout of release 1.6, product
============================================

The product was built from the RTL with the SRAM clock gates (commit
``7c79145``) at 8 threads, through the clock-tree stage three times and then
to GDS twice, and the whole sign-off command ran once on the second final
database. Three things were decided here: where the tree feeds the gates,
which cells the routed hold repair adds, and its margin. Figures that rest on
the typical-only SRAM model are estimates.

Where the gates are fed
-----------------------

The clock-tree stage builds the tree without the gates and hangs each gate on
the tree afterwards, with a buffer after it beside the macro's clock pin. The
arrivals below are estimates after the repair of ``4_2_repair`` (slow corner,
placement parasitics, no derates), for 11,408 flops and the 11 macro pins.

.. list-table::
   :header-rows: 1

   * - Gate fed from
     - Buffer after the gate
     - Macro clock pins (ps)
     - Flops (ps), median
     - Slew at the macro pin, SS
   * - release 1.4, no gate (a copy of the leaf driver)
     - (copy of the leaf driver)
     - 266 to 282
     - 238 to 262, 249
     - not read
   * - one level above the register leaves
     - BUFx4
     - 297 to 307
     - 235 to 262, 248
     - 84 ps
   * - one level above the register leaves
     - BUFx12f
     - 285 to 297
     - 235 to 262, 248
     - 34 ps
   * - two levels above the register leaves
     - BUFx12f
     - 248 to 262
     - 235 to 267, 250
     - 34 ps

The gate (about 27 ps) and its buffer (about 40 ps with the BUFx4, 25 ps with
the BUFx12f) take longer than the one leaf buffer that they replace, so fed
one level above the leaves every macro pin arrived 37 to 49 ps after the
median flop, which would add hold cells on the macro inputs. Fed two levels
above, the pins arrive inside the spread of the flops, beside their port
registers. The flow feeds the gates two levels above the leaves
(``sram_gate_level``) through a BUFx12f (``sram_clock_buffer``).

Routed hold repair
------------------

With the scan inputs left out of the repair on global routes, that stage added
306 hold cells where release 1.4's added 1,281. On the routed design's own
extraction, 111 ends then missed the 2 ps margin at FF, all of them scan
inputs, the worst by 44.1 ps (chain heads after ``scan_in``). The routed
repair cured them with 1,267 cells, on 1,202 scan inputs, so the final
database held 2,861 hold cells (``make hold-loads``: 1,233 on scan inputs).
The same repair in a session of its own showed why: it had cured every end
after 467 cells, and went on adding cells to ends that met the margin.

::

    [INFO RSZ-0046] Found 111 endpoints with hold violations.
            2 |       0 |     467 |            0 |    +0.2% |   3.736 |   0.000 | ...
           17 |      51 |    1270 |            0 |    +0.7% |   3.772 |   0.000 | ...
    [INFO RSZ-0032] Inserted 1270 hold buffers.

With the repair's option to pad only the ends under the margin (in the hook of
the tool folder), the same session added 127 cells, and the rebuilt final
database held 1,721 hold cells, 124 of them on scan inputs.

Sign-off of the second database
-------------------------------

``signoff run signoff/vdsp_cluster.toml`` on that database failed ``slack``
and ``record`` and passed the other 28 checks:

::

    FAIL  slack        34 of 36 items passed, 798 s
            fail hold/func/FF: -0.00075 ns (at least 0), g_four.g_lane[1].u_cmul.carry_q[0][7]$_DFF_P_/QN to u_bundle.bundle_q[24]$_DFF_P_/SI; 2 of 23862 endpoints miss, by 0.001006 ns in all
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 47.226, recorded as 57.618 (within 1.15)

The two scan inputs (``u_bundle.bundle_q[24]``, -0.8 ps, and ``lane_q[122]``,
-0.3 ps) read 2.1 ps on the layout's own extraction. Their launch and capture
flops sit behind different slot gates, and sign-off reads such paths up to
2.9 ps shorter. Before, the padding of the repair hid that residual. The
routed margin went from 2 to 5 ps (commit ``de7caba``). On this database 125
scan inputs lay between 2 and 5 ps, and the rebuild of run 38 holds 1,853
hold cells.

The ``record`` failure is the power falling from release 1.4's recorded
figure. The rest of the figures of this database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 25)
     - Run 37
   * - ``power_mw`` (estimate)
     - 57.62
     - 47.23
   * - SRAM instances at their clock pins (``make sram-power``, estimate)
     - 23.67 mW
     - (run 38)
   * - ``placed_cells``, ``cell_area_um2``
     - 65,138, 10,170
     - 64,051, 10,125
   * - Setup at SS, hold at FF (``func``)
     - +29.4 ps, +3.7 ps
     - +13.4 ps, -0.8 ps
   * - Clock skew (sign-off), clock slew at TT
     - 28.0 ps, 33.3 ps
     - 31.0 ps, 37.8 ps
   * - ``ir_drop_pct`` (estimate)
     - 0.67
     - 0.595
   * - Rule report
     - 0, 0, 0
     - 0, 0, 0 (175 trunk nets)

The worst setup path is still the ``hresetn`` bound into the request FIFO's
reset synchronizer, not a path of the gates.
