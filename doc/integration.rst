Grundyism-VDSP cluster integration notes
========================================

The modem carries eight ``vdsp_cluster`` blocks, one for each antenna-carrier
stream. One instance is signed off, and the other seven are copies of its GDS.
These notes give what the chip needs to place, power, clock, reset, test and
time the eight copies. The behaviour at the ports is specified in
*Grundyism-VDSP cluster interface*, and the design itself in
*Grundyism-VDSP cluster design specification*.

The figures below come from run 07, the four-lane sign-off run of commit
``8cb0122``, and each table names its source. Figures that rest on the
typical-only SRAM views are marked as estimates.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final routed
database. They are built, not committed, and a view belongs to the commit whose
checkout built it. The views of run 07 were built from commit ``8cb0122``.

.. list-table:: Hand-off views in build/handoff
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``vdsp_cluster.gds``
     - the merged layout, standard cells as instances of the kit's cells. The
       SRAM has no layout in the kit, so ``fakeram7_256x32`` is an empty cell
       that the chip must fill with its own SRAM layout
   * - ``vdsp_cluster.lef``
     - the abstract: outline, signal pins on M4 and M5, supply pins on M9, and
       obstructions on M1 to M9 and on the threshold-voltage implant layers.
       On M6 and M7 the obstructions leave a corridor around every reserved
       track, and on M1 to M4 they leave the keep-out open
   * - ``vdsp_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one timing model for each corner, each written in a session with that
       corner's libraries alone (see `Timing model`_)
   * - ``vdsp_cluster.v``
     - the final routed netlist with scan, fill and tap cells included
   * - ``vdsp_cluster.spef``
     - parasitics of the final database. The kit has one set of extraction
       rules, so one file serves every corner
   * - ``vdsp_cluster_func.sdc``, ``vdsp_cluster_shift.sdc``
     - the block's constraints of each mode as the timer wrote them back, with
       port delays resolved to numbers. They refer to inner pins and serve flat
       timing of the block's netlist, not the chip's own constraints
   * - ``vdsp_cluster_rules.rpt``
     - the manufacturability rule report of the final database

The abstract, netlist, parasitics and functional constraints are written in
one session of the router on the final database, the shift constraints in a
second, and each timing model in a session of its own with that corner's
libraries and the parasitics already written. The abstract as the router
writes it obstructs whole layers, so ``scripts/abstract_lef.py`` replaces its
M6 and M7 obstructions with strips between the reserved tracks, each track
keeping a corridor of half a wire and one spacing (0.048 um) on each side,
and cuts the keep-out out of its M1 to M4 obstructions. Block metal that
reached into a corridor would stay obstructed as drawn. The script counts
it, and in the final database there is none. The GDS is the final DEF merged
with the kit's cell layouts, and the rule report is that of the final DEF.

Two further targets work on the built views. ``make pin-table RUN=07`` writes
the pin tables below from the abstract, and ``make model-compare`` times the
models against the block (``MODEL_CORNERS`` selects the corners).

Outline and placement
---------------------

The block is a rectangle of 198.080 x 158.400 um, whose origin is its
south-west corner. Both sides are whole multiples of the reserved-track pitch
of 0.320 um (619 and 495 pitches). The core sits 2.16 um in from the south and
west edges.

Reserved tracks
~~~~~~~~~~~~~~~

The M6 (horizontal) and M7 (vertical) tracks of the block have the kit's pitch
of 0.064 um and start 0.160 um from the south and west edges. Every fifth track
is reserved for the chip's NoC links, so the reserved tracks lie at

- y = 0.160 + 0.320k um on M6, for k = 0 to 494,
- x = 0.160 + 0.320k um on M7, for k = 0 to 618.

Because each side is a whole number of pitches, the first and last reserved
tracks are also 0.160 um from the north and east edges, and the pattern is the
same seen from any corner.

Copy origins and orientations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the chip's reserved M7 tracks lie at x = X0 + 0.320k and its reserved M6
tracks at y = Y0 + 0.320k. A copy keeps its reserved tracks on the chip's when
the south-west corner of its placed outline lies at
(X0 - 0.160 + 0.320m, Y0 - 0.160 + 0.320n) for whole numbers m and n, in one of
the orientations R0, MX, MY and R180 (DEF ``N``, ``FS``, ``FN`` and ``S``).
The chip's M6 and M7 tracks must have the kit's pitch. A rotation by 90 degrees
would turn M6 and M7 across their direction and is not allowed.

The signal pins sit on the block's own M4 and M5 tracks, which start 0.012 um
from the die edge with a pitch of 0.048 um. If the chip keeps the kit's track
offsets from its own origin and reserves its M6 and M7 tracks at
0.160 + 0.320k, an R0 copy whose origin is a multiple of 0.960 um in x and y
(the common multiple of 0.320 and 0.048) has every pin on a chip track. A
mirrored copy keeps the reserved tracks but not the pin grid, and no shift
that keeps the reserved tracks puts its pins back on the grid, so mirrored and
unmirrored copies cannot have their pins on one track grid:

.. list-table:: Pins of a copy against chip tracks on which R0 copies' pins lie
   :header-rows: 1

   * - Orientation
     - M5 pins (north edge of R0)
     - M4 pins (west and east edges of R0)
     - Edges after placement
   * - R0
     - on track
     - on track
     - bundle and AHB-Lite north, sample input west, sample output east
   * - MX
     - on track
     - 0.024 um off track
     - bundle and AHB-Lite south, sample input west, sample output east
   * - MY
     - 0.008 um off track
     - on track
     - bundle and AHB-Lite north, sample input east, sample output west
   * - R180
     - 0.008 um off track
     - 0.024 um off track
     - bundle and AHB-Lite south, sample input east, sample output west

We recommend R0 for all eight copies, which is also the only orientation that
the abstract allows by default, since it declares no symmetry. A mirrored copy
can still be placed, but its pins then need off-grid access at the chip, and
its keep-out moves to another corner of its outline.

Keep-out
~~~~~~~~

The block's south-west corner, 24 x 24 um from its origin, is kept for the
chip's process monitor. The block has no cells there and no metal on M1 to M4,
and no pin lies along it. A search of the final DEF of run 07 found no M1 to M4
wire or via inside it. The chip may place its monitor there and route to it on
M1 to M4 from the two outer sides of the corner. Above M4 the block has only its M8 and
M9 supply straps over the keep-out (and a short M7 fill shape at its north
edge), but only M1 to M4 are promised to the chip. The abstract leaves M1 to
M4 open over the keep-out.

Pins
----

Every signal pin is a rectangle on the die edge, on M5 along the north edge and
on M4 along the west and east edges. The south edge has no pin, and no pin uses
M6 or M7. Every input that the block reads enters one buffer or inverter, and
every output leaves from a buffer, so the pin capacitance and the drive are
those of the timing model. The 117 inputs that the block does not read (the 88
reserved bundle bits, ``haddr[31:11]``, ``hburst``, ``hprot`` and
``htrans[0]``) connect to nothing inside, and the chip may drive them with any
value. The tables are generated from the abstract and carry their own source.

.. include:: integration_pins.rst

Power
-----

The block's only supply pins are its M9 straps, listed in the supply pin table
above: 23 VDD and 22 VSS straps, 0.160 um wide, 8.640 um apart for each net,
across the core from south to north. The M8 straps and the M1 and M2 rails
below them are inside the block. The chip's grid joins the block only at these
M9 straps, from above or by its own M9 straps laid over them at the same x.
Note that mirroring moves the straps. In an MY copy the VDD straps lie at
4.800 + 8.640k um and the VSS straps at 9.280 + 8.640k um from the copy's
origin, so a chip grid that lands on M9 must follow each copy's orientation.

The limit of 3% of static IR drop on each rail is shared between the chip and
the block, because their drops add. The block's own drop, with its M9 straps
taken as ideal sources, leaves the rest to the chip's grid and bumps:

.. list-table:: Static IR drop (run 07, sign-off ir check, estimate)
   :header-rows: 1

   * - Rail
     - Block drop
     - Left to the chip
   * - VDD
     - 4.70 mV, 0.67% of 0.70 V
     - 2.33% (16.3 mV)
   * - VSS
     - 4.72 mV, 0.67%
     - 2.33% (16.3 mV)

The drop was taken with the workload's activity (57.8 mW for the block) and
1.5 mW for each SRAM. It is an estimate, because the SRAM views are
typical-only.

Clocks
------

``clk`` is the core clock (800 MHz) and ``hclk`` the AHB-Lite clock (400 MHz),
asynchronous to ``clk``. The period of ``hclk`` must be 2 to 2.5 ``clk``
periods. Both enter on the north edge, at the positions in the pin table, and
each has its own tree inside the block. The chip only delivers the two clocks
to the pins.

The timing model states the insertion delay of each clock as its minimum and
maximum clock tree path, which are tables over the input transition at the
clock pin. The spread between them is the widest difference in arrival
between any two register or SRAM clock pins of that clock, an upper bound on
the skew between the registers of one path.

.. list-table:: Insertion delay at 20 ps input transition, ps (run 07, clock tree path arcs of the Liberty models)
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``clk`` spread
     - ``hclk`` min
     - ``hclk`` max
     - ``hclk`` spread
   * - SS, 0.63 V, 100 C
     - 186.98
     - 232.06
     - 45.08
     - 59.93
     - 67.96
     - 8.03
   * - TT, 0.70 V, 25 C
     - 138.15
     - 177.08
     - 38.93
     - 46.34
     - 52.24
     - 5.90
   * - FF, 0.77 V, 0 C
     - 111.11
     - 147.05
     - 35.94
     - 38.33
     - 43.17
     - 4.84

These arcs are nominal, without the 5% derates. The model comparison (`Timing
model`_) took the earliest and latest clock arrival at the register and SRAM
clock pins of the routed block at each corner, and found the same figures
within 0.1 ps. The specification's limits for the core clock, 350 ps of
insertion delay and 80 ps of skew, hold at every corner. The sign-off command's
own skew figure for ``clk`` in run 07 is 28.7 ps (``clock_skew_ns`` in its
report). The arcs grow with the transition at the clock pin, which the chip
sets.

The model also holds a minimum pulse width and a minimum period for each clock.
In the SS model of run 07 the minimum period is 1,147.3 ps for ``clk`` and
796.4 ps for ``hclk``.

Scan shift
~~~~~~~~~~

In scan shift the tester drives both clock ports in phase at 100 MHz, as one
clock. The block's shift constraints assume that both edges reach the two pins
together, so the chip must route the two ports from the same test clock. Any
difference in arrival that the chip adds between the two pins is not covered
by the block's sign-off, and the chip must time it with the block's netlist,
parasitics and shift constraints.

The ``hclk`` tree is much shorter than the ``clk`` tree (see the table above),
so the ``hclk`` flops are clocked well before the ``clk`` flops. Chain 7 runs
through both domains. Its ``hclk`` flops come first, and a lockup latch
(``scan_lockup_7``, a DLLx1 on the ``hclk`` tree, transparent while ``hclk`` is
low) stands between the last ``hclk`` flop and the first ``clk`` flop. The
latch holds the last ``hclk`` bit through the next rising edge, so the first
``clk`` flop takes the value of the previous shift cycle however late its clock
comes within half a period.

Resets
------

Each clock domain has its own active-low reset, and a reset of one domain
leaves the other running. The figures are those of *Grundyism-VDSP cluster
interface*, section "Resets", where edge 1 is the first rising edge of ``clk``
that samples the new level of ``rst_n`` (the first edge after the change, or
the second when the change falls within the flop's setup and hold window).

.. list-table:: What the chip drives on the reset ports
   :header-rows: 1
   :widths: 12 30 28 30

   * - Port
     - Drive
     - Minimum pulse
     - Ready again
   * - ``rst_n``
     - asynchronous, from any source. It enters only the first flop of the
       block's reset synchronizer, which asserts and releases the core reset at
       ``clk`` edges
     - low for one ``clk`` period plus the flop's setup and hold time. A pulse
       that no edge samples has no effect. Once sampled, the core stays in
       reset for at least three edges
     - the core takes its reset for the last time at edge 5. The handshake
       outputs can be high after edge 6, so the first bundle or stream beat is
       accepted at edge 7. The bus port answers OKAY again within four ``hclk``
       cycles of edge 5, and ERROR before that
   * - ``hresetn``
     - from an ``hclk`` flop of the bus system, synchronous to ``hclk`` in both
       directions, within the AHB-Lite budget like the other bus inputs. Held
       high while the tester shifts
     - the interface gives none outside power-up. As a synchronous input it
       acts at each rising ``hclk`` edge at which it is low
     - the first transfer is taken at the first ``hclk`` edge that samples
       ``hresetn`` high

When ``rst_n`` falls, ``bundle_ready``, ``s_axis_tready`` and
``m_axis_tvalid`` are low after edge 3, and the core is in reset from edge 4.
While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` low and ``hrdata``
zero. At power-up both resets must be low together for at least 20 ns and
eight ``hclk`` cycles with both clocks running before either is released, so
that the bus crossing reaches a known state.

Scan
----

``scan_en`` must be low in functional mode, and the block's functional timing
and its timing models assume it is. When it is high the chain flops shift, the
clock gates of the slots pass the clock, and the SRAM chip enables are held
off, so shifting writes no bank. Each chain enters on the west edge and leaves
on the east edge, and the chains lie in bands from chain 0 at the south to
chain 7 at the north.

.. list-table:: Scan chains (run 07, placement log)
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Domains from ``scan_in`` to ``scan_out``
   * - 0 to 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,458 each
     - ``clk``
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - 1,458 (307 ``hclk``, then 1,151 ``clk``)
     - ``hclk``, lockup latch ``scan_lockup_7``, ``clk``

The kit's scan flop has only an inverted output, so every flop inverts the bit
that it passes on and the stored pattern alternates in polarity along a chain.
With 1,458 flops in every chain, a bit leaves ``scan_out`` with the polarity it
entered with, after 1,458 shift cycles. The lockup latch neither inverts nor
adds a cycle. The shift constraints give the scan ports 2 ns of the 10 ns shift
period on each side. Release 1.4 adds the spare flops to the chains (see
`Spare cells and metal-only changes`_).

Timing model
------------

``make handoff`` writes one Liberty model for each corner from the final
database and its parasitics, with the functional constraints less their
driving cell, which the model would otherwise count into every arc from the
clock pin.

.. list-table:: Timing models
   :header-rows: 1

   * - File
     - Corner
   * - ``vdsp_cluster_slow.lib``
     - SS, 0.63 V, 100 C
   * - ``vdsp_cluster_typical.lib``
     - TT, 0.70 V, 25 C
   * - ``vdsp_cluster_fast.lib``
     - FF, 0.77 V, 0 C

A model contains:

- setup and hold arcs from every input that the block reads to ``clk`` or
  ``hclk``, as tables over the clock and the data transition (``rst_n`` has a
  setup arc only);
- a late and an early clock-to-output arc for every output, as tables over the
  clock transition and the load;
- for each clock pin, the minimum and maximum clock tree path, the minimum
  pulse width and the minimum period;
- the capacitance of every pin, and the transition and load limits of the
  outputs.

The arcs include the clock insertion delay of the block and the buffer and wire
between each pin and its register, so the chip treats the block like a large
flop with an ideal clock pin. Every arc is nominal: the models are written
without the 5% derates of the block's constraints, and the chip applies its
own derates to them.

A model leaves out:

- clock uncertainty, port delays and output loads, which are the chip's own;
- the delay bounds that the block's constraints set between ``clk`` and
  ``hclk`` and on ``rst_n``. The models therefore show two asynchronous
  entries as synchronous ones. ``hresetn`` has setup and hold arcs to ``clk``
  as well as to ``hclk``, because it also reaches a reset synchronizer of the
  bus crossing on the ``clk`` side, and ``rst_n`` has a setup arc to ``clk``
  for the first flop of its synchronizer. The chip's constraints should bound
  these two entries as the block's own do (one core period without clock
  latency, no hold check) and keep the ``hclk`` arcs of ``hresetn``;
- scan shift. ``scan_en`` has no arc, because it is 0 in the functional mode
  that the models were written in, and the chip times shift mode flat with the
  block's netlist, parasitics and shift constraints;
- the paths inside the block, apart from the minimum period;
- power.

The SRAM has typical views only, so any arc whose worst path ends at or passes
through an SRAM is an estimate.

``make model-compare`` times one input and one output of each interface
through the model and through the routed block with the same parasitics, in
the same way: clocks propagated, port delays of zero, no uncertainty, 20 ps
input transition and 5 fF load. Setup is counted from the clock pin to the
latest allowed data arrival, and clock-to-output from the clock pin to the
output.

.. list-table:: Model against block at SS, ps (run 07, make model-compare)
   :header-rows: 1

   * - Interface
     - Port
     - Figure
     - Model
     - Block, nominal
     - Block, 5% derates
   * - bundle
     - ``bundle_valid``
     - setup
     - 349.0
     - 349.1
     - 384.4
   * - bundle
     - ``bundle_ready``
     - clock to output
     - 425.9
     - 425.7
     - 447.0
   * - AHB-Lite
     - ``hwrite``
     - setup
     - 123.0
     - 123.1
     - 133.7
   * - AHB-Lite
     - ``hreadyout``
     - clock to output
     - 302.3
     - 302.1
     - 317.2
   * - sample input
     - ``s_axis_tvalid``
     - setup
     - 335.0
     - 335.0
     - 370.3
   * - sample input
     - ``s_axis_tready``
     - clock to output
     - 441.6
     - 441.3
     - 463.4
   * - sample output
     - ``m_axis_tready``
     - setup
     - 267.5
     - 267.5
     - 298.7
   * - sample output
     - ``m_axis_tvalid``
     - clock to output
     - 423.2
     - 423.0
     - 444.1

Every figure of the model equals the block's nominal one within 0.3 ps, at
SS and likewise at TT and FF. The block with its 5% derates reads 10 to 35 ps
more, which the chip's own derates on the model stand for. Hold arcs were not
compared.

Manufacturability rules
-----------------------

The rule report of run 07 (``vdsp_cluster_rules.rpt``) contains these lines::

    clock trunk nets 130, leaf nets 568, unrouted trunk nets 0
    padded cells checked 16947
    reserved tracks 495 on M6, 619 on M7

    clock trunk segments below M6: 0
    unrouted clock trunk nets: 0
    listed cells without a free site on each side: 0
    block wires and vias in reserved M6/M7 tracks: 0

The trunk and padding counts are properties of the block's own cells and
wires, which a copy does not change. The reserved-track count is measured in
the block's own coordinates against the tracks at 0.160 + 0.320k um. For a copy placed by the rules of
`Copy origins and orientations`_ these tracks fall on the chip's reserved
tracks, because each side of the die is a whole number of pitches and the
first track lies half a pitch from every edge, so the report holds for every
such copy. It says nothing about a copy placed off that grid or rotated by 90
degrees, nor about the chip's own wires.

Known limits of the views
-------------------------

- In a mirrored copy the pins lie off the chip's M4 or M5 tracks (see
  `Copy origins and orientations`_). The pins sit on the kit's M4 and M5
  tracks, whose offsets do not mirror onto themselves, and moving them would
  move the SRAM pin grid too.

Release 1.1
-----------

Release 1.1 is an engineering change on release 1.0's final database: the bus
port gives the ERROR response to a transfer that is not an aligned word (see
*Grundyism-VDSP cluster interface*, Transfers that are not aligned words). For
the chip it changes:

- nothing in the outline, the pins, their layers and order, the supply pins,
  the clock tree or the reserved tracks. The sign-off configuration of the ECO
  holds all of these to release 1.0's database, so the copy origins,
  orientations and the rule report above hold unchanged;
- the timing arcs of the bus port. ``hsize[2:0]`` and ``haddr[1:0]`` were not
  read by release 1.0 and now have setup and hold arcs to ``hclk``, and the
  decoding lengthens the arc of ``hwrite`` and the clock-to-output arc of
  ``hreadyout``;
- the views, which the ECO's flow wrote into ``build/eco1/handoff`` beside
  release 1.0's in ``build/handoff``, with the same files (from release 1.2
  on, ``make handoff`` writes the main release's views alone).

``make eco-model-compare`` times the new inputs through the ECO's model and
through its routed block as in `Timing model`_. The table gives the arcs that
changed. The other figures of the table above are equal to release 1.0's
within 3 ps (``bundle_ready`` reads 423.2 ps, 2.7 ps less, because the router
moved one clock leaf net of ``clk`` to make way).

.. list-table:: Changed bus port arcs, ps (runs 08 and 10, make model-compare and make eco-model-compare)
   :header-rows: 1

   * - Port
     - Figure
     - Corner
     - Release 1.0, model
     - Release 1.1, model
     - Release 1.1, block, nominal
   * - ``hwrite``
     - setup
     - SS
     - 123.0
     - 341.5
     - 341.5
   * - ``hreadyout``
     - clock to output
     - SS
     - 302.3
     - 317.1
     - 316.9
   * - ``hsize[0]``, ``[1]``, ``[2]``
     - setup
     - SS
     - (no arc)
     - 411.9, 419.2, 410.1
     - 412.0, 419.4, 410.3
   * - ``haddr[0]``, ``[1]``
     - setup
     - SS
     - (no arc)
     - 404.2, 410.9
     - 404.3, 411.0
   * - ``hwrite``
     - setup
     - FF
     - 54.5
     - 157.6
     - 157.7
   * - ``hreadyout``
     - clock to output
     - FF
     - 151.3
     - 158.2
     - 158.0
   * - ``hsize[0]``, ``[1]``, ``[2]``
     - setup
     - FF
     - (no arc)
     - 188.9, 191.7, 188.2
     - 189.1, 191.9, 188.3
   * - ``haddr[0]``, ``[1]``
     - setup
     - FF
     - (no arc)
     - 185.0, 188.5
     - 185.1, 188.6

Each model figure equals the block's nominal one within 0.2 ps. The new
inputs are timed by the block's constraints with the AHB-Lite budget of 1.1
ns, like the other bus inputs, and the longest of them leaves the bus port's
setup budget of 1.4 ns with about 1 ns to spare at SS.

Release 1.2
-----------

Release 1.2 replaces release 1.1 in all eight copies. It has 1.1's function
and RTL, and a new layout whose hold and buffer repair were changed (runs 11
to 13 in the project's run records): 3,236 hold-repair cells for 8,265,
64,535 standard cells for 69,945. For the chip it changes:

- nothing in the outline, the pins (layer, shape, place and order, signal
  and supply), or the M8 and M9 straps where the chip's grid meets the
  block's: the sign-off configuration's ``[frozen]`` table holds them to
  release 1.1's final database, and run 13 found no change in ports, pins,
  pin order, outline, M8 or M9. The floorplan places the signal pins from
  1.1's final DEF. Copy origins, orientations, the reserved tracks and the
  rule report above hold as they are;
- the placement and the clock tree inside the block, which are new;
- the timing models, in every arc, as the table and figures below show.
  The chip is timed again with release 1.2's models; every port path still
  meets the port budgets of *Grundyism-VDSP cluster interface*;
- the views, which ``make handoff`` writes into ``build/handoff``.

``make model-diff`` reads each corner's model of both releases at an input
transition of 20 ps and a load of 5 fF. All 590 pins and their arcs are in
both; no arc was added or removed. The largest changes (run 13 against run
10):

.. list-table:: Largest changes of the timing models, release 1.1 to 1.2 (make model-diff)
   :header-rows: 1

   * - Kind
     - SS
     - TT
     - FF
   * - clock to output
     - +227.4 ps, ``m_axis_tdata[45]``
     - +151.3 ps, ``m_axis_tdata[45]``
     - +108.6 ps, ``m_axis_tdata[45]``
   * - output transition
     - -7.7 ps, ``m_axis_tdata[11]``
     - -3.9 ps, ``m_axis_tdata[11]``
     - +2.3 ps, ``m_axis_tdata[51]``
   * - setup
     - -200.8 ps, ``s_axis_tdata[57]``
     - -136.1 ps, ``s_axis_tdata[62]``
     - -109.8 ps, ``s_axis_tdata[62]``
   * - hold
     - +193.8 ps, ``s_axis_tdata[52]``
     - +129.6 ps, ``s_axis_tdata[62]``
     - +102.7 ps, ``s_axis_tdata[62]``
   * - pin capacitance
     - -16.0 fF, ``s_axis_tdata[100]``
     - -16.0 fF, ``s_axis_tdata[100]``
     - -16.0 fF, ``s_axis_tdata[100]``

The stream ports move most. In release 1.1 the placement's repair had put
inverter pairs on some ``s_axis_tdata`` inputs (``s_axis_tdata[52]`` among
them), which made their setup arcs long and their hold arcs negative;
release 1.2 has shorter input paths there, so its setup arcs are up to 201 ps
shorter and its hold arcs up to 194 ps longer at SS. ``s_axis_tdata[100]``
loads 0.7 fF in 1.2, against 16.8 fF in 1.1. Some ``m_axis_tdata`` registers now sit
farther from the east edge, with an inverter pair on the way, so their
clock-to-output arcs are up to 227 ps longer at SS. The port figures of the
model against the block (``make model-compare``, as in `Timing model`_):

.. list-table:: Port figures of the models, ps (runs 10 and 13, make model-compare)
   :header-rows: 1

   * - Port
     - Figure
     - SS, 1.1
     - SS, 1.2
     - FF, 1.1
     - FF, 1.2
   * - ``bundle_valid``
     - setup
     - 349.1
     - 349.6
     - 178.3
     - 178.3
   * - ``bundle_ready``
     - clock to output
     - 423.2
     - 477.4
     - 225.2
     - 249.5
   * - ``hwrite``
     - setup
     - 341.5
     - 265.5
     - 157.6
     - 137.0
   * - ``hreadyout``
     - clock to output
     - 317.1
     - 294.9
     - 158.2
     - 148.5
   * - ``s_axis_tvalid``
     - setup
     - 335.0
     - 309.8
     - 161.9
     - 162.7
   * - ``s_axis_tready``
     - clock to output
     - 441.6
     - 435.2
     - 233.4
     - 226.5
   * - ``m_axis_tready``
     - setup
     - 267.5
     - 294.9
     - 150.6
     - 160.4
   * - ``m_axis_tvalid``
     - clock to output
     - 423.2
     - 484.2
     - 223.7
     - 256.0
   * - ``hsize[0]``, ``[1]``, ``[2]``
     - setup
     - 411.9, 419.2, 410.1
     - 338.2, 336.3, 334.6
     - 188.9, 191.7, 188.2
     - 168.5, 167.3, 166.8
   * - ``haddr[0]``, ``[1]``
     - setup
     - 404.2, 410.9
     - 329.5, 335.8
     - 185.0, 188.5
     - 164.1, 167.4

Each 1.2 model figure equals the block's nominal one within 0.4 ps. The
register clock arrivals without derates are 182.4 to 232.0 ps at SS and
108.4 to 139.1 ps at FF on ``clk`` (187.0 to 232.1 and 111.1 to 147.1 ps in
1.1), and 60.3 to 67.7 and 38.5 to 43.5 ps on ``hclk`` (60.2 to 68.0 and
38.4 to 43.2), within 8 ps of 1.1's at either end.

Every port path meets its budget of the block's constraints in both
releases, by the project's own timing of the final databases on sign-off's
parasitics (worst setup slack at SS, worst hold slack at FF, functional
mode; runs 10 and 13):

.. list-table:: Worst slack of the port paths against the budgets, ps
   :header-rows: 1

   * - Ports
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - bundle inputs
     - +163.5
     - +161.3
     - +18.0
     - +6.7
   * - ``bundle_ready``
     - +504.5
     - +458.1
     - +68.4
     - +92.7
   * - ``s_axis`` inputs
     - +128.2
     - +150.2
     - +13.0
     - +5.9
   * - ``s_axis_tready``
     - +429.8
     - +449.4
     - +77.8
     - +72.6
   * - ``m_axis_tready``
     - +145.9
     - +103.7
     - +21.3
     - +20.3
   * - ``m_axis`` outputs
     - +213.8
     - +192.8
     - +58.7
     - +59.9
   * - AHB-Lite inputs
     - +16.6
     - +20.0
     - +23.4
     - +5.9
   * - AHB-Lite outputs
     - +1,064.7
     - +1,080.6
     - +58.7
     - +59.6

The inputs' hold margin inside the block is smaller in 1.2 (5.9 ps at FF
against 13.0), as the hold repair now aims at what sign-off asks. A chip that
needs more at the block's inputs gets it from its own hold repair, timed with
release 1.2's models.

The 900 MHz grade
-----------------

The 900 MHz grade (release 1.3) is release 1.2's RTL built for ``clk`` at
1.111 ns. It goes into the chip in place of release 1.2, in any copy, and
release 1.2 stays the 800 MHz product. ``make handoff GRADE=900`` writes its
views into ``build/grade-900/handoff``, beside release 1.2's in
``build/handoff``. The figures below come from runs 17 and 18 in the
project's run records.

- Outline, pins and straps. The grade's sign-off configuration holds ports,
  pins, pin order, outline and the M8 and M9 straps to release 1.2's final
  database (``[frozen]``, against the DEF that ``make release-1.2`` builds
  from 1.2's commit), and found 0 changes in each. Its abstract has the same
  592 pins as 1.2's, shape for shape, and the same obstructions on M1 and on
  M6 to M9, so the reserved tracks, copy origins, orientations and the chip's
  grid stay as above. Its obstructions on M2 to M5 and on the implant layers
  follow the new placement and routing inside the block.
- Clocks. The grade was timed with ``clk`` at 1.111 ns and ``hclk`` at
  2.222 ns (450 MHz), twice the core period, because its testbench runs the
  bus clock at that ratio. The bus fabric's 400 MHz is slower, so it is
  covered. The port budgets of *Grundyism-VDSP cluster interface* are the
  same in nanoseconds at both grades.
- Static IR drop. The grade drops 0.756% of the supply on the worse rail
  (estimate, typical-only SRAM views, 1.6875 mW a SRAM), against 0.71% in
  release 1.2. Of the 3% that the block and the chip's grid share, the chip
  keeps 2.24% with the grade (2.29% with 1.2), above the 2% that it needs.
- Power at the sign-off workload is 64.74 mW (estimate), against 57.47 mW
  for release 1.2.

``make model-diff GRADE=900`` compares the grade's models with release 1.2's
(``make release-1.2-views``) at an input transition of 20 ps and a load of
5 fF. All 590 pins and their arcs are in both. The largest changes (run 17
against run 14):

.. list-table:: Largest changes of the timing models, release 1.2 to the 900 MHz grade (make model-diff)
   :header-rows: 1

   * - Kind
     - SS
     - TT
     - FF
   * - clock to output
     - -223.9 ps, ``m_axis_tdata[43]``
     - -151.3 ps, ``m_axis_tdata[43]``
     - -108.9 ps, ``m_axis_tdata[43]``
   * - output transition
     - -8.5 ps, ``m_axis_tdata[13]``
     - -4.8 ps, ``m_axis_tdata[44]``
     - +3.1 ps, ``m_axis_tdata[9]``
   * - setup
     - -164.2 ps, ``s_axis_tdata[4]``
     - -103.4 ps, ``s_axis_tdata[4]``
     - -68.4 ps, ``s_axis_tdata[28]``
   * - hold
     - +155.7 ps, ``s_axis_tdata[74]``
     - +94.0 ps, ``s_axis_tdata[25]``
     - +63.8 ps, ``s_axis_tdata[28]``
   * - pin capacitance
     - +13.5 fF, ``s_axis_tdata[78]``
     - +13.5 fF, ``s_axis_tdata[78]``
     - +13.5 fF, ``s_axis_tdata[78]``

The stream ports move most again. The grade's setup repair shortened the
paths behind some ``m_axis_tdata`` and ``s_axis_tdata`` ports, and on four
stream inputs (``s_axis_tdata[73]``, ``[78]``, ``[113]`` and ``[126]``) it
buffered the port net away from the pin, so they load 9.9 to 14.1 fF where
1.2 loads 0.7 fF. Release 1.2 has one such input (``s_axis_tdata[122]``,
14.0 fF). The sign-off command timed every port with the constraints'
driver (``BUFx2``) and found the budgets met. The port figures of the models
(``make model-compare MODEL_CORNERS="slow fast"``, 1.2's in its own work
tree):

.. list-table:: Port figures of the models, ps (runs 14 and 17, make model-compare)
   :header-rows: 1

   * - Port
     - Figure
     - SS, 1.2
     - SS, grade
     - FF, 1.2
     - FF, grade
   * - ``bundle_valid``
     - setup
     - 349.6
     - 287.7
     - 178.3
     - 156.3
   * - ``bundle_ready``
     - clock to output
     - 477.4
     - 400.4
     - 249.5
     - 214.7
   * - ``hwrite``
     - setup
     - 265.5
     - 209.7
     - 137.0
     - 101.9
   * - ``hreadyout``
     - clock to output
     - 294.9
     - 311.2
     - 148.5
     - 155.2
   * - ``s_axis_tvalid``
     - setup
     - 309.8
     - 186.7
     - 162.7
     - 105.7
   * - ``s_axis_tready``
     - clock to output
     - 435.2
     - 437.4
     - 226.5
     - 227.8
   * - ``m_axis_tready``
     - setup
     - 294.9
     - 211.6
     - 160.4
     - 116.2
   * - ``m_axis_tvalid``
     - clock to output
     - 484.2
     - 473.3
     - 256.0
     - 244.6

Each of the grade's model figures equals the block's within 0.4 ps. Its
register clock arrivals without derates are 181.7 to 238.4 ps at SS and 108.7
to 137.9 ps at FF on ``clk`` (182.4 to 232.0 and 108.4 to 139.1 ps in 1.2),
and 59.4 to 67.9 and 37.6 to 42.8 ps on ``hclk`` (60.3 to 67.7 and 38.5 to
43.5). A chip that takes the grade is timed again with the grade's models and
``clk`` at 1.111 ns.

Spare cells and metal-only changes
----------------------------------

Release 1.4 adds spare cells to the base layers of both grades, the 800 MHz
product and the 900 MHz grade, so that a later functional change can be made
in the metal layers alone. Release 1.5 is such a change (ECO 2), and it gives
the ERROR response to the unmapped bus offsets (*Grundyism-VDSP cluster
interface*, section "Unmapped offsets").

Where the spares are
~~~~~~~~~~~~~~~~~~~~

The spares stand in 51 groups, one near each point of an 8 x 6 grid over the
core and three more where the grid left cells out of reach, 652 cells in all.
A group is one row of 12 cells: a TIELO, two inverters, two buffers, a NAND2,
a NOR2, an AOI22, an OAI22, an XOR2, an SDFHx1 on ``clk`` and a TIEHI. The
four groups of the top row under the ``h*`` pins (``g40`` to ``g43``) hold 22
cells, with more gates for the bus port and two SDFHx1 on ``hclk``. The mix,
the grid and the rules are derived in *Grundyism-VDSP cluster design
specification*, section "Spare cells".

- A cell is named ``spare_g<NN>_<kind>_<n>`` and a group's tie-low net
  ``spare_g<NN>_low``.
- Every spare input is tied low, and the outputs of the gates are open.
- The spare flops are sinks of the clock trees and stand on the scan chains
  with the other flops.

The grade's layout is its own, but the spares are inserted before placement
on the same floorplan, with the same grid and the same search. In both
grades' release 1.4 final DEFs (run 25) the 652 ``spare_*`` components have
the same cell, the same location and the same orientation, and all are
fixed, so the spares stand in the same places in both grades' release 1.4
databases.

The spare flops lengthen the chains. Each chain, traced through the final
DEFs of both grades' release 1.4 databases (run 25) with the flops and the
inverters between them counted, has the same counts in both:

.. list-table:: Scan chains of release 1.4 (run 25, traced in the final DEFs)
   :header-rows: 1

   * - Chain
     - Flops
     - Spare flops among them
     - Polarity at ``scan_out``
   * - 0 to 2
     - 1,466 each
     - 14, 3 and 8
     - as entered
   * - 3 to 6
     - 1,465 each
     - 0, 8, 0 and 8
     - inverted
   * - 7
     - 1,465 (315 ``hclk``, then 1,150 ``clk``)
     - 18, the 8 ``hclk`` spares among them
     - inverted

Chains 3 to 7 hold an odd number of flops, so in release 1.4 a bit leaves their
``scan_out`` inverted, after 1,465 shift cycles. Test patterns written for
the chains of `Scan`_ must be generated again from the release 1.4 netlist.

Outline, pins and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configurations of release 1.4 hold ports, pins, pin order,
outline and the M8 and M9 straps to release 1.2's final DEF (``[frozen]``),
and found 0 changes on both grades' databases (run 25). The pins, the outline
and the supply straps of the abstract are therefore those of release 1.2, and
copy origins, orientations, the reserved tracks and the chip's grid stay as
above. The abstract's obstructions on M2 to M5 and on the implant layers
follow the new placement and routing inside the block.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change is written as a list of gates in ``flow/<eco>_gates.tcl`` (ECO 2's
was ``flow/eco2_gates.tcl`` at commit ``1f3d1b3``) with two commands:

- ``eco_gate NAME KIND INPUTS [LOADS]`` takes a free spare of the kind, puts
  the nets or ports of ``INPUTS`` on its inputs in pin order, and drives a new
  net ``NAME`` from its output. ``LOADS`` names the pins that the gate will
  drive, which count with its inputs when its spare is chosen;
- ``eco_move_loads FROM TO`` moves every load of ``FROM`` to the output of gate
  ``TO``.

``make eco-final`` then builds the change on the release 1.4 database
(``make eco-final GRADE=900`` for the grade):

- Each gate is mapped onto the free spare of its kind nearest the mean of its
  connections. A port is taken after its input buffer, so that it keeps a
  single load.
- The nets that the change touches lose their wires and are routed again, by
  an incremental global route and then by the detailed router on those nets
  alone. The fill stays where it is.
- The stage fails if any cell was added, removed, moved, resized or
  re-oriented.

The ECO's sign-off configuration holds ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, and the layers M8 and M9,
against the release 1.4 final DEF of its grade (``[frozen]``), and its goals
set ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
to 0.

ECO 2 used nine spares, in groups ``g40``, ``g41``, ``g42`` and ``g48`` on
both grades, and routed 21 nets again (runs 28 and 29). Its ``[frozen]`` table fails
its sign-off on any change to the outline, the pins, the M8 and M9 straps or
the clock tree of release 1.4, so a release 1.5 that passes its sign-off
meets the chip at these points as release 1.4 does.

Release 1.6
-----------

Release 1.6 is a new layout of both grades, the 800 MHz product and the
900 MHz grade, and goes into the chip in place of releases 1.4 and 1.5 in any
copy. Each SRAM's clock runs only in the cycles that read or write it
(*Grundyism-VDSP cluster design specification*, section "SRAM clocks"), and
the unmapped bus offsets get ERROR as in release 1.5 (*Grundyism-VDSP cluster
interface*, section "Unmapped offsets"). ``make handoff`` writes both grades'
views, in ``build/handoff`` and ``build/grade-900/handoff``. The figures
below come from run 38, the clean ``make signoff`` of release 1.6.

Release 1.6 outline, pins and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configurations hold ports, pins, pin order, outline and the M8
and M9 straps to release 1.2's final DEF (``[frozen]``) and found 0 changes
in each, on both grades. ``make abstract-compare`` found each grade's
abstract equal to release 1.2's in its outline, its 592 pins, shape for
shape, and its obstructions on M1 and M6 to M9. So copy origins,
orientations, the reserved tracks and the chip's grid stay as above. The
obstructions on M2 to M5 and on the implant layers follow the new placement.

Release 1.6 timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-diff`` compares each grade's models with release 1.4's of the
same grade (``make release-1.4-views``), at an input transition of 20 ps and
a load of 5 fF. All 590 pins and their arcs are in both. The largest changes:

.. list-table:: Largest changes of the timing models, release 1.4 to 1.6, SS (make model-diff)
   :header-rows: 1

   * - Kind
     - 800 MHz product
     - 900 MHz grade
   * - clock to output
     - +184.4 ps, ``m_axis_tdata[78]``
     - -144.2 ps, ``m_axis_tdata[93]``
   * - output transition
     - +22.7 ps, ``m_axis_tdata[9]``
     - +9.4 ps, ``m_axis_tdata[118]``
   * - setup
     - +404.6 ps, ``haddr[9]``
     - +305.0 ps, ``haddr[9]``
   * - hold
     - +177.9 ps, ``s_axis_tdata[94]``
     - -161.5 ps, ``s_axis_tdata[106]``
   * - pin capacitance
     - -16.0 fF, ``s_axis_tdata[104]``
     - -13.8 fF, ``s_axis_tdata[63]``

The setup of ``haddr[4]`` to ``haddr[9]`` grows most, because the decode of
the unmapped offsets, which release 1.5 made in spare cells, now stands in the
address-phase logic of the bus port. The sign-off command timed every port
against the budgets of *Grundyism-VDSP cluster interface* with the
constraints' driver and found them met. The stream ports move with the new
placement, as from every release to the next. Release 1.4 loaded two of the
product's stream inputs and three of the grade's with 5 to 17 fF, where the
repair had buffered the port net away from its pin. Release 1.6 has no such
input on the product (the largest data input load is 5.8 fF,
``s_axis_tdata[106]``) and one on the grade (10.0 fF, ``s_axis_tdata[83]``).
A chip timed with release 1.4's models is timed again with release 1.6's.

Release 1.6 power
~~~~~~~~~~~~~~~~~

.. list-table:: Power at the sign-off workload, mW (estimates, typical-only SRAM views)
   :header-rows: 1

   * - Figure
     - Product, 1.4
     - Product, 1.6
     - Grade, 1.4
     - Grade, 1.6
   * - ``power_mw``
     - 57.62
     - 47.24
     - 64.97
     - 53.04
   * - SRAMs, with the limits' 1.5 mW a macro (1.6875 mW at 900 MHz)
     - 41.73
     - 31.30
     - 46.75
     - 35.01
   * - of it, the macros' clock pins
     - 23.67
     - 13.25
     - 26.63 (every cycle)
     - 14.90

Each macro now draws clock power only in the cycles that read or write it,
which the workload does on 62.6% of the cycles for a sample bank and 28.4% to
43.3% for a twiddle bank. The static IR drop is 0.60% on the product and
0.76% on the grade (estimates), within the block's share of the 3% that
the block and the chip's grid divide (section `Power`_).

Release 1.6 scan chains
~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched anew on each database. On both grades the eight
chains hold 1,465 or 1,466 flops (chains 0 to 2: 1,466; chains 3 to 7:
1,465, chain 7 with the lockup latch before its ``clk`` part), balanced
within 0.07%. Each ``SDFHx1`` inverts, so a bit leaves the ``scan_out`` of an
odd chain inverted: chains 3 to 7 invert and chains 0 to 2 do not, as in
release 1.4. The SRAM clocks are stopped while ``scan_en`` is high, and the
macros stay idle, as before. Test patterns are generated again from release
1.6's netlist of the grade in use.

Release 1.7
-----------

Release 1.7 is a new layout of both grades with the transform sequencer
mended (*Grundyism-VDSP cluster interface*, section "Transform"), and goes
into the chip in place of releases 1.2 to 1.6 in any copy. The ports, their
budgets, the clocks and the SRAM clock gates are those of release 1.6.
``make handoff`` writes both grades' views. The figures below come from run
43, the clean ``make signoff`` of release 1.7.

- Outline, pins and abstract: the ``[frozen]`` check against release 1.2's
  final DEF found 0 changes in ports, pins, pin order, outline, M8 and M9 on
  both grades. ``make abstract-compare`` found each grade's abstract equal to
  release 1.2's in its outline, its 592 pins and its obstructions on M1 and
  M6 to M9, so copy origins, orientations, the reserved tracks and the
  chip's grid stay as they are.
- Timing models: the models are new, as with every layout, and a chip timed
  with release 1.6's models is timed again with release 1.7's. They were not
  compared with release 1.6's. The sign-off command timed every port against
  the budgets of the interface with the constraints' driver and found them
  met. No stream input is buffered away from its pin: the largest input pin
  capacitance of a stream port at SS is 3.2 fF on the product
  (``s_axis_tdata[86]``) and 4.9 fF on the grade (``s_axis_tdata[87]``).
- Power (estimates, typical-only SRAM views): 47.17 mW on the product and
  53.06 mW on the grade, of which the SRAM clock pins draw 13.25 and
  14.90 mW. The static IR drop is 0.61% and 0.68%.
- Scan chains: on both grades chains 0 to 6 hold 1,465 flops and invert, and
  chain 7 holds 1,464 flops with the lockup latch before its ``clk`` part and
  does not invert. Test patterns are generated again from release 1.7's
  netlist of the grade in use.

Release 1.8
-----------

Release 1.8 is a new layout of both grades, and goes into the chip in place
of releases 1.2 to 1.7 in any copy. A transform replaced by ``fft_start``
no longer clears the block-exponent detector at its last writeback
(*Grundyism-VDSP cluster interface*, section "Transform"). The ports, their
budgets, the clocks and the SRAM clock gates are those of release 1.7.
``make handoff`` writes both grades' views. The figures below come from run
50, the clean ``make signoff`` of release 1.8.

- Outline, pins and abstract: the ``[frozen]`` check against release 1.2's
  final DEF found 0 changes in ports, pins, pin order, outline, M8 and M9 on
  both grades. ``make abstract-compare`` found each grade's abstract equal to
  release 1.2's in its outline, its 592 pins and its obstructions on M1 and
  M6 to M9, so copy origins, orientations, the reserved tracks and the
  chip's grid stay as they are.
- Timing models: the models are new, as with every layout, and a chip timed
  with release 1.7's models is timed again with release 1.8's. They were not
  compared with release 1.7's. The sign-off command timed every port against
  the budgets of the interface with the constraints' driver and found them
  met. The repair buffered some stream inputs away from their pins, so their
  driver sees a larger load at SS: on the product ``s_axis_tdata[98]``
  (13.0 fF) and ``s_axis_tdata[91]`` (9.0 fF), on the grade
  ``s_axis_tdata[106]`` (14.7 fF), ``[21]`` (9.9 fF), ``[27]`` (5.5 fF) and
  ``[56]`` (5.1 fF). Every other stream input loads 0.9 fF or less.
- Power (estimates, typical-only SRAM views): 47.28 mW on the product and
  53.03 mW on the grade, of which the SRAM clock pins draw 13.25 and
  14.90 mW. The static IR drop is 0.68% and 0.90%.
- Scan chains: on both grades chains 0 to 6 hold 1,465 flops and invert, and
  chain 7 holds 1,464 flops with the lockup latch before its ``clk`` part and
  does not invert. Test patterns are generated again from release 1.8's
  netlist of the grade in use.
