Design review
=============

The architecture of the cluster was first reviewed before design work
started, by engineers who had no part in it. They had the requirements and
the architecture alone. They worked concrete cases through it by reading and
recomputing, and reported only faults for which they could show a failing
case. Nothing was run in the review. The architecture was changed for every
finding, and *Grundyism-VDSP cluster design specification* and
*Grundyism-VDSP cluster interface* describe the result.

The last column names the test or run that covers each finding, and says
where a part of it is not run yet. The bench runs are ``workload``,
``fft_cases``, ``fft_gaps``, ``programs``, ``hazards``, ``streams``,
``resets``, ``registers``, ``ready``, and for the second review
``idle_streams``, ``bank_stress``, ``port_meet`` and ``reset_tables``. They
passed with ``CMUL_LANES`` = 3 in the sign-off command's bench check of run 05
(commit ``373fbfb``). Since DR-19 the block has four lanes, and the same runs
pass in the bench checks of the four-lane runs (runs 06 and 07). The
three-lane build option runs them under ``make bench-lanes3``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - ``bundle_ready`` is a flop, so a bundle whose read meets a bank write
       at its read edge has already been accepted when the meeting is known.
       Delaying its read breaks the fixed latency (a writeback at cycle 17
       against the limit of 14), and delaying nothing loses the write.
     - Reads keep their edge (E3). A write that meets a read waits in the
       bank's write buffer, is forwarded to later reads, and lands by E12
       (E13 for a three-lane vector multiply). ``bundle_ready`` is low at the
       edge before the meeting. A read of an address whose
       write is still in flight returns the old value, as the interface
       specification states.
     - ``hazards``: store then load at distances 0 to 10, and a random mix of
       loads, stores and butterflies against a transaction model (passes).
       Assertions in the bank scheduler: one operation per bank per edge,
       reads at E3, no write after E14 (on in every bench run).
   * - DR-2
     - serious
     - Nothing drained a stage. The first butterfly of stage s + 1 reads
       addresses written long before, so no hazard held it, and it took a
       block exponent that missed the last outputs of stage s. A one-cycle
       gap from the sequencer at an odd cycle also let one half start stage
       s + 1 while the other still owed stage s.
     - Stage barrier, predicted from the address generator's state. The
       first butterfly of stage s + 1 is accepted no earlier than eight edges
       after the last of stage s. A half that has run out of butterflies is
       held. The detector is read at the first read of each stage.
     - ``fft_cases`` and ``fft_gaps``: small random input with full-scale
       samples only in the last butterflies of a stage, without and with
       one-cycle gaps at odd cycles in stages 2 and 4, bit-exact against the
       reference model (passes).
   * - DR-3
     - serious
     - Stream stores accepted before the registered ``bundle_ready`` can fall
       still push beats, so a two-entry output buffer overflows when
       ``m_axis_tready`` drops. A stream load accepted with no beat present
       has no data at its fixed edge.
     - Stream FIFOs of 8 beats with credit counts that include the stream
       operations accepted and in flight. The hints ``sin_next`` and
       ``sout_next`` let ``bundle_ready`` fall on those counts before the
       next stream operation.
     - ``streams``: a full symbol in and out with random ``tvalid`` and
       ``tready`` gaps of up to 16 cycles, compared beat by beat with the
       model, hints and ``STATUS`` flags, with the assertions of DR-1 on
       (passes). ``ready``: the conditions for a low ``bundle_ready``
       (passes).
   * - DR-4
     - serious
     - A two-stage synchronous reset lags both edges. ``rst_n`` falling just
       after a ``clk`` edge left the handshake outputs high for three more
       edges, so transfers completed in reset and were lost. The AHB-Lite
       slave was held one cycle past the release of ``hresetn``, so the
       master's first transfer was lost.
     - First fixed by asserting ``rst_n`` at once through asynchronous-clear
       synchronizer flops. DR-17 replaced that: the core is in reset from the
       fourth edge that samples ``rst_n`` low, the handshake outputs are low
       one edge earlier, and a transfer completed before then is lost with
       the core's state, as the interface specification states. ``hresetn``,
       released synchronously by the bus system, is used directly as a
       synchronous reset and timed as an input. ``hreadyout`` is high in
       reset.
     - ``resets``: each reset alone at random phase in mid-traffic, failing
       any handshake high from the third edge after ``rst_n`` is sampled low,
       with a write and a read in the first cycle after each release
       (passes). ``registers`` (passes).
   * - DR-5
     - serious
     - A one-sided reset of the crossing FIFO. With writes pending, the core
       side cleared its read pointer while the bus side still showed the old
       write pointer, so flushed writes were applied, and the cleared pointer
       then read as seven entries, so each slot was applied twice.
     - A reset of either side raises a flush. Both sides stop, clear their
       own pointers, and reopen after a handshake.
     - ``resets`` and ``registers``: each reset alone at random pointer
       values with 0 to 4 writes queued and random phase offsets, with a
       scoreboard that fails any write applied twice or after a flush
       (passes). Every pointer value at every phase is not swept. A core
       reset shorter than one ``hclk`` cycle during a bus-reset flush can
       let one held write through after the core reset (seen once in 60
       random seeds of a unit test of the bus port); open.
   * - DR-6
     - serious
     - Full-scale products overflow Q1.15. (0x7FFF + j 0x7FFF) x W^256 gives
       46,339 LSB and wraps to -19,197. (-1 - j) x (-1 + j) wraps in the
       vector multiply slot.
     - Products of 18 bits into adders of 20 bits, block shifts of 0 to 3
       bits, and rounding and saturation only where a result is written to a
       bank or the register file.
     - ``programs``: the two products above and full-scale ``VMUL`` and
       ``VMULC`` (passes). ``fft_cases``: full-scale transforms of the
       constant 0x7FFF + j 0x7FFF and of alternating signs, bit-exact
       against the model (passes).
   * - DR-7
     - serious
     - With ``CMUL_LANES`` = 3 a vector-by-vector multiply needs two passes,
       so back-to-back multiplies landed 11 and 12 cycles after arrival, and
       the slot latency was not fixed.
     - The interface specification states the multiply slot for both lane
       counts. With three lanes the operation keeps a fixed latency, one
       cycle longer, and holds ``bundle_ready`` low for the next cycle.
     - ``programs`` and ``ready`` (back-to-back vector multiplies) and
       ``workload`` (the sustained transform), with the assertions of DR-1.
       They passed at three lanes up to run 05. The block is now built with
       four lanes (DR-19), and ``make bench-lanes3`` runs the three-lane
       build option.
   * - DR-8
     - minor
     - W^512 (-j), and every other exponent on an octant border, was built
       from table entry 0, which holds 0x7FFF and not 1.0, so those products
       came out one LSB low.
     - Every exponent with k mod 256 = 0 is formed in logic, as an exact
       move and negation or with the constant 23,170 for the 45-degree
       values.
     - ``fft_cases``: full-scale random transforms, bit-exact against the
       model (passes). A transform forms the border exponents 0, 256, 512
       and 768 only, so 1,024 and 1,280 cannot be checked at the ports.
   * - DR-9
     - minor
     - The per-stage budget of about 1.1 ns left out flop clock to output,
       setup, clock derate and skew. Redone, it is about 0.95 to 0.99 ns,
       which leaves the multiplier split 20 to 80 ps of margin.
     - Budget restated with its subtraction (design specification, section
       "Timing").
     - Run records 02 and 03: placed timing at SS with the 5% derates and
       uncertainty, with the worst slack of each pipeline stage (multiply
       +50.5 ps, butterfly +65.5 ps in run 03), and run 04's whole
       sign-off run on the routed layout (setup +28.5 ps at SS).
   * - DR-10
     - minor, serious if frozen early
     - The area counted 5,700 um2 of cells with unscanned flops. Counted
       from the units it is about 6,400 um2, and the 165 x 132 um outline
       then starts at 47%.
     - Outline sized with every flop counted as SDFHx1, and the padding
       footprint reported beside the utilization. Sized from the synthesized
       netlist in this way, the die is 195.7 x 156.6 um (run 03), larger
       than the 171 x 137 um of the first estimate.
     - The floorplan check script, which reads the utilization from the
       placed, scan-inserted design (46.0%, 47.6% with padding in run 03).
   * - DR-11
     - minor
     - One more register stage on the data path makes D = 8. An address
       generator that alternates halves then meets a writeback at every
       read, and a transform takes about 6,150 cycles.
     - D is kept odd. Spare cycles go on the address side in any number, or
       on the data path in pairs.
     - The ``fft_cycles`` figure of the sustained transform run,
       ``workload``: 3,116 cycles against 3,300.
   * - DR-12
     - minor
     - M5 straps over the SRAMs put power on a signal layer, although the
       SRAMs' M4 supply stripes can be reached from M9 directly.
     - One M9 VDD and VSS pair over each SRAM, with via stacks to its M4
       stripes, and via landings on M6 and M7 kept off the reserved tracks.
     - The rule report (no block metal in reserved tracks: 0 in run 04) and
       the static IR drop within 3% (0.68% in run 04, an estimate on the
       typical-only SRAM views).

The review also recomputed the following and found them to hold: the bank
map gives each sample one bank and row; with D = 7 no read meets a writeback
inside a stage; every stream beat lands in four banks in natural and in
digit-reversed order; twiddle exponents stay below 1,536; the transform's
cycle budget and the 10-cycle latency; the sample-bank row and the pin count
of each edge; the typical-only SRAM read path (240 ps derated, an estimate);
and the crossbar wire delay (100 to 150 ps buffered). The clock insertion
delay was estimated at 330 to 350 ps, close to its limit of 350 ps.

Later work that changes the architecture gets the same kind of review, and
its findings are added here.

Second review
-------------

A second review of the same kind read the requirements and the architecture
again and reported six cases, DR-13 to DR-18. Each held for the architecture
as first written. For each we added the directed test, assertion or check
named in the last column and ran it on the design as it stood. DR-13 to
DR-16 were already handled by the design, and the tests pass without a
change. DR-17 and DR-18 failed, and the design was changed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - serious
     - Credit holds decided from registered state alone must assume that the
       next bundle streams. After the last ``SIN`` of a symbol the input FIFO
       is empty, so a following transform waits for a beat that may never
       come, and a full output FIFO blocks unrelated bundles the same way.
     - Already in the interface specification: the stream hints
       ``sin_next`` and ``sout_next`` of the previous bundle arm each credit
       hold, and a bundle without them is never held for a stream.
     - Bench run ``idle_streams``: a whole transform, and plain bundles,
       with the input FIFO empty and the output FIFO full and no hints set.
   * - DR-14
     - serious
     - With the buffer's occupancy seen only after the write enters it,
       ``bundle_ready`` falls one edge late. With a load and a store in the
       same four banks at every edge, four more reads follow the first
       meeting and the last buffered write lands at E15, against the limit
       of 14.
     - Already in the design: the meeting of a write with a read is known at
       E1 of the reading bundle, so ``bundle_ready`` is low at the edge
       before the meeting, and no spare cycle is spent on the address side.
       A buffered write waits two cycles at most and lands by E12, or E13
       for the ``WB`` of a three-lane vector multiply. The bench found the
       hold one cycle earlier than the interface specification had stated,
       and the specification now states the hold as built.
     - Bench run ``bank_stress``: a bundle at every edge with a load and a
       store in the same banks, in both address orders and with vector
       multiplies (back to back at four lanes, with their hold under
       ``make bench-lanes3``), with the bank scheduler's assertions (no buffered
       write after E14, reads at E3, one operation per bank per edge).
   * - DR-15
     - serious
     - Counted register by register, the architecture's pipeline table puts
       the SRAM write at edge 11, so D = 8, and alternating halves meet a
       writeback at every read.
     - Already in the design: the pipeline table of the specification
       counts every register from the bundle port to the macro pins. The
       SRAM access and the read crossbar share the cycle before E4, so the
       read is at E3 and the write at E10, and D = 7.
     - Bench run ``workload`` (3,116 cycles, one butterfly per edge in each
       stage) and the bench's schedule check, which fails a butterfly whose
       read meets a writeback; the bank scheduler's assertions of DR-14.
   * - DR-16
     - serious
     - The architecture gives register-file write port 1 to both the chain
       (E9) and the permutation (E5). A hold or a gap between a multiply and
       a permutation three bundles later puts both results on the port at
       one edge, and one is lost.
     - Already in the design: the permutation sits on the read lanes and its
       result is the ``LD`` result on write port 0 at E5, so each write port
       has one fixed latency. Write port 1 carries only the chain.
     - Bench run ``port_meet``: a chain result and a permuted load at the
       same edge after one- and two-cycle gaps and after vector multiplies,
       at every distance from 0 to 8.
   * - DR-17
     - serious
     - ``rst_n`` asserted the core reset without a clock edge, and every core
       flop used it as a synchronous reset. Falling just before an edge, it
       can reach some flops before the edge and others after it, so an SRAM
       address clears while its write enable does not and a wrong row is
       written. The handshake outputs fell asynchronously while the
       sequencer samples them. Timing covered only the release.
     - ``rst_n`` is synchronized in both directions. The handshake outputs
       are cleared one edge before the rest of the core, from flops, and the
       core reset comes from a flop and lasts three edges at least, so the
       bus port always sees it. Assertion and release are timed paths. The
       bus port bench then found stale flush handshakes in the crossing
       FIFOs, now tagged with a phase bit.
     - Bench runs ``resets`` (the new edge table of the interface
       specification) and ``reset_tables`` (``rst_n`` falling at 50 ps steps
       across a period while table words and quads are written, then every
       word read back); the bus port bench (``make bench-bus``, 400 seeds
       of core and bus resets against metastable synchronizers); the
       four-state reset check; setup and hold of the reset paths in both
       modes at sign-off (run 05).
   * - DR-18
     - serious
     - The reserved M6 and M7 tracks had no stated offset and the outline was
       not a whole number of their 0.320 um pitch, so a copy placed at an
       arbitrary offset puts the block's wires on the chip's reserved tracks,
       while the block's own rule report still shows zero.
     - The M6 and M7 tracks start 0.160 um from the die edge, the die is a
       whole number of pitches (195.840 x 156.800 um then, 198.080 x
       158.400 um or 619 and 495 pitches since DR-19), and the integration
       notes give the copy origins and the allowed orientations (R0, MX, MY,
       R180).
     - The project's floorplan check (reserved tracks on the pattern, die on
       the 0.320 um grid, each seen to fail on a bad input), and the rule
       report of the final database.

Four multiplier lanes
---------------------

The block was signed off with three multiplier lanes, chosen on the placed
cell count, which holds repair buffers and the scan-enable tree that the
requirements' estimate never counted. That is DR-19, and the RTL changed for
it. The specification was then changed for four lanes, and a review of the
same kind, by engineers who had no part in the change, read it against the
requirements: the pipeline, the register-file write ports, the write
buffer's bound, the stage barrier and ``bundle_ready`` with single-pass
multiplies, and the sizes. It recomputed D = 7 for every operation, the
distance table, the write buffer's E12 bound, the stage barrier (first read
of a stage at L + 11 after the last writeback at L + 10), the transform time
and the outline, and found them to hold. It reported four minor cases,
DR-20 to DR-23, each on the text of the specifications. Nothing was run in
the review. We changed the text for each and added the runs in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - serious
     - The requirements plan four multipliers and accept three only if trial
       synthesis runs high. Four lanes gave 55,182 cells at the first
       synthesis, 0.3% over the estimate of about 55,000, yet three were
       built. ``VMUL`` and ``VMULC`` then took two passes, held
       ``bundle_ready`` for a cycle and moved the chain's write to E11,
       which the sequencer's compiler must schedule around.
     - ``CMUL_LANES`` = 4 (an RTL change after the freeze, named in its
       commit). Every slot has one fixed latency and vector multiplies
       issue on consecutive edges. The outline was derived again from the
       four-lane netlist. Three lanes stay a build option that the bench
       runs.
     - The bench checks the lane count that is built against the hold it
       measures after a ``VMUL``, and runs back-to-back ``VMUL`` and
       ``VMULC`` in ``hazards``, ``ready`` and ``bank_stress`` with
       ``bundle_ready`` checked high. ``make bench-lanes3`` runs the
       three-lane build. Sign-off of the four-lane block (run 07).
   * - DR-20
     - minor
     - The specification counted four spare cycles (E10 against the limit
       of 14) for added stages, and left out the write buffer's wait. With
       one data-path pair added (D = 9), a ``WB`` at E12 that meets a read
       lands at E14, and with two pairs (D = 11) at E16. In the three-lane
       build a vector multiply's buffered ``WB`` would pass E14 with one
       pair.
     - The specification counts the spare cycles from the buffered bound:
       two at four lanes (two address-side stages or one data-path pair),
       one in the three-lane build (address side only).
     - The bank scheduler's assertion (no buffered write after E14) in
       ``bank_stress`` at both lane counts, on every change of the pipeline
       depth (passes, run ``+test=ready,bank_stress`` of the four-lane build
       and of ``make bench-lanes3``).
   * - DR-21
     - minor
     - For a three-lane ``VMUL`` or ``VMULC`` the design specification moved
       every edge from E7 on, the ``ST`` and ``SIN`` writes and the ``SIN``
       beat included, while the interface specification moves only the
       chain. A ``VMUL`` bundle with a ``ST`` to quad A, and an ``LD`` of A
       eight bundles later, returns the stored data by one and the old data
       by the other.
     - The design specification states the interface's edges, which the RTL
       has: only the chain moves (last products at E7, chain register-file
       write at E10, ``WB`` at E11). ``LD``, ``SOUT``, the ``ST`` data read,
       the ``SIN`` beat and the ``ST`` and ``SIN`` bank writes keep their
       edges.
     - Bench run ``programs`` at both lane counts (the four-lane build and
       ``make bench-lanes3``), cases ``multiply_store_load`` (the case above
       at distances 7 and 8, by gap and by ``NOP`` bundles),
       ``multiply_store_source`` (a ``VMUL`` or ``VMULC`` bundle storing a
       quarter that a ``PASS`` chain writes one and two bundles before),
       ``multiply_sin_write`` and ``multiply_sin_credits`` (a ``SIN`` in a
       ``VMUL`` bundle: the written quad, the beat taken at E8, underrun and
       hint holds as for a plain ``SIN``) (passes).
   * - DR-22
     - minor
     - The interface specification let a testbench rely on ``bundle_ready``
       being high with no transform, no pending bank write and no stream
       hint. In the three-lane build a lone ``VMUL`` out of reset breaks
       that, and so does the core reset, both items of the same list.
     - The closing sentence names every item of the list, the three-lane
       hold and the reset included, and states that at four lanes vector
       multiplies are accepted at every edge.
     - Bench run ``ready``, its first vector multiply run (48 ``VMUL`` and
       ``VMULC`` bundles with no other hold): at four lanes every bundle is
       accepted at the next edge, so ``bundle_ready`` is high in every
       cycle. Under ``make bench-lanes3`` the same run checks that it is low
       in exactly the cycle after each vector multiply (passes).
   * - DR-23
     - minor
     - The three-lane item of the ``bundle_ready`` list named "the bundle
       accepted at the previous edge", judged at the start of the cycle.
       Read literally it is the edge before the one that accepted the
       ``VMUL``, so a model written from it accepts the next bundle one edge
       early, and two chains meet on write port 1.
     - The item names the last accepted bundle, accepted at the edge that
       starts the cycle, like the stream items.
     - Bench run ``ready``, case ``chain_behind_multiply``: a ``VMUL`` or
       ``VMULC`` followed at once by a ``PASS`` with a chain write to the
       same quarter and a ``WB`` to the same quad, accepted two edges after
       the multiply under ``make bench-lanes3`` and one edge after it at four
       lanes, with both results checked between the writes and after them
       (passes).

Refused bus transfers (release 1.1)
-----------------------------------

Release 1.1 changes the bus port: a transfer that is not an aligned word gets
the ERROR response and has no effect. A review of the same kind, by an
engineer who had no part in the change, read the changed interface
specification against AHB-Lite's rules for the ERROR response and against
release 1.0's behaviour around both resets, and worked the cases cycle by
cycle through the text and through the patched RTL, in a directed simulation
of the bus port alone and in the cluster bench's lines. It found the patched
RTL to do what the text says in every case it ran, apart from DR-25, and
reported the five findings below. We changed the text for DR-25 to DR-28 and
the RTL patch's comment for DR-28, and the bench patch covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-24
     - major
     - The change had no testbench patch, so the release 1.0 bench judged
       the patched RTL. Its ``registers`` line sends a byte write of 6 to
       ``CONFIG`` and expects OKAY and ``CONFIG`` = 6, and fails on the
       patched RTL (ERROR, ``CONFIG`` keeps 3). No case covered a row of the
       new table, and the bus port bench tied ``hsize`` to a word.
     - A testbench patch (``eco/tb.patch``): the bench's bus items carry
       their size and full address, a refused write leaves the expected
       register values alone, the narrow write expects ERROR, and directed
       cases cover every row of the table. The bus port bench drives random
       sizes and offsets.
     - Bench lines ``registers`` and ``resets`` of the patched bench, and
       ``make eco-bench-bus`` (the bus port bench, 400 seeds in four modes)
       (pass).
   * - DR-25
     - minor
     - The table's row for a waiting read said that ``hrdata`` is zero from
       the refused transfer on. The RTL clears ``hrdata`` for a refused read
       only: after a word read and a refused halfword write, ``hrdata``
       keeps the read data through both ERROR cycles.
     - The text says that a refused read sets ``hrdata`` to zero and a
       refused write leaves it, which AHB-Lite allows because ``hrdata`` has
       no meaning in a write's data phase.
     - Bench line ``registers``, refused transfer cases: ``hrdata`` is zero
       in both cycles of every refused read's response and until a later
       read ends, and unchanged by refused writes (pass).
   * - DR-26
     - minor
     - The text said that any transfer other than an aligned word ends with
       ERROR, which reads as covering IDLE and BUSY with a narrow size, and
       that a transfer with ``hready`` low is not judged, while a low
       ``hready`` only extends a pending address phase that is judged when
       it is taken.
     - IDLE and BUSY, and any transfer with ``hsel`` low, are never refused.
       An address phase extended while ``hready`` is low is judged at the
       edge at which it is taken.
     - Bench line ``registers``: IDLE and BUSY cycles of every shape get a
       zero-wait OKAY, a transfer held by another slave's wait states, and a
       master that cancels the next transfer in the ERROR's second cycle
       (pass).
   * - DR-27
     - minor
     - The rows for a posted write, a full write queue and a waiting read
       said that the earlier transfer ends with OKAY and takes effect. A core
       reset while a read waits ends that read with ERROR, and a posted write
       that ended with OKAY can still be discarded by a core reset.
     - The rows give both outcomes, and the Resets table has a row for a
       transfer that waits in its data phase when the bus port sees the core
       reset.
     - Bench line ``resets``: refused transfers around each reset alone, in
       mid-traffic, and in the first cycle after each reset ends (pass).
   * - DR-28
     - minor
     - The RTL patch's comment said that only aligned words are taken, while
       the specification calls a refused transfer taken.
     - The comment says that transfers other than aligned words end with
       ERROR. The netlist is the same.
     - (text only)

Review of the spare-cell base and the metal-only ECO
----------------------------------------------------

Release 1.4 adds spare cells to the base layers of both grades, and release
1.5 (ECO 2) makes a functional change in metal alone on those spares. The
plan for both releases was reviewed once, by reading and small calculations.
No flow was run in the review. The plan was changed for each of the six
findings below, and the last column names the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - The locked bench uses unmapped offsets as ordinary traffic.
       ``registers`` reads 0x010, 0x014, 0x100 and 0x3FC expecting zero with
       OKAY, and writes 0x010 and 0x3FC. Several refused-transfer and reset
       cases use a write to 0x010 as the posted write that they meet. The bus
       item predicts ERROR from ``hsize`` and ``haddr[1:0]`` alone, and the
       answer-reset bench sends about 4% of its transfers to unmapped words.
       After ECO 2 all of these fail. A patch that widened only the
       prediction would leave the posted-write cases without their stimulus,
       and they would still pass.
     - The bench patch widens the prediction and turns each unmapped check
       into an ERROR check. Each filler write becomes a mapped write that
       changes nothing but reaches the core (0 to ``STATUS``). The
       answer-reset bench is patched too and runs on the patched copy with
       its mutant.
     - ECO 2's bench patch (``eco/tb.patch``) in the bench check of the ECO's
       configurations, and ``make eco-bench``, ``eco-bench-answer`` and
       ``eco-bench-answer-mutant`` in CI. Each moved case is seen to reach the
       core (runs 28 and 29).
   * - SR-2
     - serious
     - A spare scan flop with a tied clock stops the scan stage, and one left
       off the chains fails the floorplan and scan check (scan flops on no
       chain).
     - Spare flops are sinks of an ungated branch of the tree, stitched into
       the chains with the other flops, with D tied low.
     - The spare trial (runs 21 and 22): scan shift, the floorplan and scan
       check, and CI's equivalence step on release 1.2's database with four
       groups. The floorplan and scan check on both release 1.4 databases
       (run 25).
   * - SR-3
     - serious
     - A spare flop with a tied clock cannot be used later without a new tree
       sink, which the ECO's ``clock_tree`` item refuses. A flop on a gated
       branch stops whenever its slot is idle, and near the bus port the
       branch it needs is ``hclk``.
     - Every spare flop is a sink of an ungated tree, ``clk``, or ``hclk`` in
       the bus-port groups. Their clock power is counted in the power goals.
     - Skew and insertion delay of the target check, and power by group, on
       both release 1.4 databases (run 25). ``clock_tree`` is kept in ECO 2's
       ``[frozen]`` check (runs 28 and 29).
   * - SR-4
     - serious
     - ECO 2 uses up the spares nearest to its change, so the reach cannot
       hold on an ECO's database. Removing a group inside the grid does not
       make the check fail, because its neighbours still reach every cell.
     - The reach is held on release 1.4 only. On an ECO's database the check
       reports the used and free spares of each kind. The failing case
       removes a corner group.
     - The target check on both release 1.4 databases (run 25).
       ``make spare-reach-fails``: without ``g47`` the reach is 43.1 um and
       the check fails as intended. The target check's ``--eco`` report on
       the ECO databases (runs 28 and 29).
   * - SR-5
     - serious
     - A failure on the pending list gives SIGNOFF OPEN, and a release run
       (``--release``) allows nothing open, so a pending row for a sign-off
       check that objects to spares would leave both releases unsigned.
     - The spare trial has three outcomes for such a check: a change of
       design, an ``[[allow]]`` entry with its reason, or the kind left out
       with the check's lines recorded.
     - The spare trial (runs 21 and 22). All eight sign-off checks of the
       trial and the project's checks passed with the spares, so no
       allowance, pending row or left-out kind was needed.
   * - SR-6
     - minor
     - A floor of 1% would add cells only to reach a size, and a ceiling of 3%
       does not fit the cell goals. Lowering the grade's power goal from
       66.0 mW would leave 0.26 mW.
     - The share is at most 2%, and the share follows from the reach and the
       mix. The grade keeps its goal of 66.0 mW.
     - The target check's share row (0.75% on the product, run 25) and the
       grade's ``power_mw`` goal (run 25).

Review of the clock gating of the SRAMs
---------------------------------------

Release 1.6 gives each SRAM a clock gate, leaves the scan inputs out of the
hold repair on global routes, and takes release 1.5's function into the RTL.
The plan was reviewed once, by reading, the kit's Liberty tables and small
calculations. No flow was run in the review. The plan was changed for each of
the four findings below before work started, and the last column names the
runs and checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - serious
     - The cell of the ``clock_gate`` wrapper, ``ICGx1``, drives the macro's
       clock pin (25 fF, about 28 fF with its wire) with about 246 ps of
       rising slew at typical, 399 ps at SS and 167 ps at FF, where the
       ``clocks`` check allows 60 ps at typical and the macro's Liberty
       227 ps. The clock-tree stage hung each macro on a copy of the nearest
       register-leaf driver and would find none on a gated net. A gate in
       place of the macro's buffer, after a leaf, delays the macro pin by 115
       to 158 ps at SS, which breaks the 350 ps insertion and 80 ps skew
       limits and costs one or two hold cells on each of the 462 macro input
       pins at FF.
     - Each gate drives a clock buffer, and gate and buffer stand beside the
       macro's clock pin. The tree is built without the gates, and the
       clock-tree stage feeds each gate from a net above the register leaves
       so that gate and buffer take the place of tree levels. The net from
       gate to buffer is a trunk under the clock rule.
     - At placement the macro pins arrived 37 to 49 ps after the median flop
       when fed one level above the leaves, and within the flops' spread when
       fed two levels above, which the flow does (run 37). Skew and insertion
       delay of the target check over flops and macro pins, the ``clocks``
       and ``electrical`` checks, the rule report's trunk count and the
       hold-cell goals on both grades (run 38).
   * - PR-2
     - minor
     - The first draft counted 3,072 reads of each twiddle bank in the
       transform, but a twiddle bank is read only when its exponent is off an
       octant border, so its power goal (51.0 mW) would pass a gating that
       stayed open on a third of the idle cycles.
     - The accesses are counted from the specification's exponents, and the
       goals are 49.0 mW for the product and 55.0 mW for the grade.
     - The analysis of release 1.4's product (run 36) measured 2,476, 1,624
       and 2,474 accesses of the twiddle banks and a saving of 10.42 mW. The
       ``power_mw`` goals (run 38). ``make check-sram-clock`` counts each
       macro's edges against its accesses in CI, and ``make
       check-sram-clock-open`` shows it failing with a gate held open.
   * - PR-3
     - minor
     - A macro gate with its test enable on ``scan_en``, like the slots'
       gates, passes every shift edge. One with only a tied test enable
       follows the bank's chip-enable register, which carries chain data in
       shift, so it opens on about half of the shift edges.
     - The gate's enable is the registered chip enable with ``scan_en`` off,
       and its test enable is tied low.
     - The scan-shift simulation counts the macro clock edges while
       ``scan_en`` is high: none on release 1.6's databases, 1,722 on each
       macro of release 1.4's (``make check-scan``, run 38).
   * - PR-4
     - minor
     - The grade's first hold-cell goal, 2,000, left less room than the
       spread of the SRAM-pin hold cells between two layouts of the same RTL,
       which was 354 cells from release 1.3 to 1.4.
     - The goals are 2,400 cells for the product and 2,300 for the grade.
     - The project's hold-cell check, ``make hold-analysis`` and ``make
       hold-loads`` on both databases (run 38).
