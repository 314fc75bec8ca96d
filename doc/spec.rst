Grundyism-VDSP cluster design specification
============================================

The cluster ``vdsp_cluster`` is one of the eight complex-arithmetic VLIW
clusters of the modem's baseband DSP, one for each antenna-carrier stream. It
has no fetch or decode. The modem's program sequencer sends it decoded 192-bit
bundles, and a bundle drives all slots in the cycle in which it is accepted:
two load/store slots with their own address generators, four complex
multipliers, a radix-4 butterfly and adder network with block scaling, a
stride permutation and a 512-bit vector register file. Every slot has a fixed
latency, which the sequencer's compiler schedules against. What is seen at
the ports and in the bus registers is given in *Grundyism-VDSP cluster
interface*, and this document does not repeat it.

The block is built flat on ASAP7 for 800 MHz, with eight single-port sample
banks and three twiddle banks, all 256 x 32 SRAMs. One instance is signed
off, and the other seven clusters on the chip are copies of its GDS.

The 16-bit complex sample format, the butterfly in the multiply slot,
address generation kept off the compute slots, and the 2,048-point FFT as the
measured kernel follow *A 100 GOPS ASP Based Baseband Processor for Wireless
Communication* (sections II and III). The same paper reports (section IV)
that the wide SIMD datapath of that processor held placement to about 60%
utilization, and our crossbar between the banks and the lanes carries the
same risk.

Use
---

A symbol is handled by three runs of bundles:

- 512 ``SIN`` bundles load the 2,048 samples from the input stream into the
  sample banks in digit-reversed order;
- 3,072 ``FFT`` bundles transform them in place, one radix-4 butterfly per
  cycle;
- 512 ``SOUT`` bundles send the spectrum out in natural order.

The transform is the measured kernel. The testbench's workload run prints
``FIGURE fft_cycles N``, the cycles from the first accepted bundle of a
transform to its last writeback, which must not exceed 3,300. The derivation
of the expected figure is in `Throughput`_.

Units
-----

.. list-table:: Units and estimated size (cells before buffering)
   :header-rows: 1
   :widths: 16 24 44 16

   * - Unit
     - Modules
     - Function
     - Cells
   * - bundle port
     - ``bundle_port``
     - bundle register, slot fields to each slot, the ``bundle_ready`` flop
     - 1,200
   * - slot control
     - ``slot_pipe``
     - control pipeline of each slot, clock-gate enables
     - 1,500
   * - load/store slots
     - ``ls_slot`` x 2, ``agu`` x 2
     - four addresses per cycle, butterfly order of each stage
     - 2,500
   * - bank scheduler
     - ``bank_sched``
     - bank map, half order, write buffer with forwarding, stage barrier
     - 3,000
   * - sample banks
     - ``sample_bank`` x 8
     - wrapper around ``fakeram7_256x32`` with its port registers
     - 1,200
   * - crossbars
     - ``bank_xbar``
     - 8 banks to 4 lanes (read), 4 lanes to 8 banks (write)
     - 3,000
   * - permutation
     - ``perm_unit``
     - 4-lane stride permutation and rotation
     - 1,000
   * - twiddle unit
     - ``twiddle_unit`` and 3 banks
     - three exponents a butterfly, octant fold and unfold
     - 1,500
   * - multipliers
     - ``cmul_lane`` x ``CMUL_LANES``
     - 16 x 16 complex multiply in two stages, rounding
     - 3,700 each
   * - butterfly
     - ``bfly_unit``
     - radix-4 or two radix-2 adders, block scaling, rounding, saturation
     - 3,000
   * - register file
     - ``vrf``
     - 8 x 512 bits, four 128-bit read and two 128-bit write ports
     - 16,000
   * - stream ports
     - ``axis_in``, ``axis_out``
     - AXI4-Stream FIFOs with credit counts, four samples a beat
     - 2,500
   * - bus port
     - ``ahb_port``, ``cdc_fifo``
     - AHB-Lite slave on ``hclk``, crossing to ``clk`` with flush
     - 2,000
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``sram_256x32``
     - library cells and macros behind wrappers
     - small

With four lanes the units add up to about 53,000 cells. Buffering, hold
repair and timing repair bring the placed design near the 55,000 instances
that the requirements estimate. The count is taken at the first synthesis,
and the parameter ``CMUL_LANES`` is set to come nearest that size. The first
synthesis gave 55,182 standard cells with four lanes (run 01, commit
``1b635e2``), 0.3% over the estimate, which is not high, so the block is built with four lanes as planned. The
figures of repair buffers and the scan-enable tree that placement adds were
never part of the estimate, and a count above it is recorded, not met by
removing a multiplier.

With four lanes every slot has one fixed latency. A vector-by-vector multiply
(``VMUL``, ``VMULC``) of a quarter takes its four products in one pass, and
every bundle writes the banks at E10, so ``VMUL`` and ``VMULC`` bundles can
issue on consecutive edges.

``CMUL_LANES`` = 3 stays a build option (the define ``VDSP_CMUL_LANES``) for
a smaller netlist, and the testbench runs it (``make bench-lanes3``). Three
lanes keep the transform rate, because lane 0 of a radix-4 butterfly and
lanes 0 and 2 of a radix-2 pair have the twiddle W^0 and bypass the
multipliers, so a butterfly needs at most three products. A ``VMUL`` or
``VMULC`` then takes two passes. It keeps a fixed latency one cycle longer,
and ``bundle_ready`` is low for the cycle after it is accepted, so the second
pass has a free lane. The block that is signed off has four lanes.

Note that the planned size locked with the limits (``cells = 110000``) is
twice the requirements' estimate of about 55,000 instances. The floorplan
below is sized from the unit estimate, not from the locked figure.

A 512-bit register holds 16 samples as four 128-bit quarters (``v0.q0`` to
``v7.q3``). Every register-file port moves one quarter a cycle, which matches
the four-lane datapath.

.. list-table:: Register-file ports
   :header-rows: 1

   * - Port
     - User
     - Edge
   * - read 0, read 1
     - multiply slot operands ``mul_a``, ``mul_b``
     - read in the cycle ending at E4
   * - read 2
     - butterfly slot second operand ``bfy_r``
     - read in the cycle ending at E6
   * - read 3
     - store data ``ls1_src``
     - read in the cycle ending at E8
   * - write 0
     - ``LD`` result
     - E5
   * - write 1
     - chain result (``bfy_wen``)
     - E9

Pipeline
--------

E0 is the rising edge of ``clk`` at which ``bundle_valid`` and
``bundle_ready`` are both high, and E1, E2 and so on are the edges that
follow. The table gives what is registered at each edge and the work done in
the cycle before it.

.. list-table:: Pipeline of an accepted bundle
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Work in the cycle before the edge
     - Registered at the edge
   * - E0
     - the sequencer drives the bundle
     - bundle in the bundle register
   * - E1
     - field decode, address generation, digit reversal, transform
       sequencing
     - slot fields, lane addresses with their banks and rows, twiddle
       exponents, clock-gate enables
   * - E2
     - arbitration against the write buffer, address crossbar, permutation
       of the lanes' bank selects
     - bank port registers next to each SRAM, twiddle SRAM addresses
   * - E3
     - SRAM input setup
     - sample and twiddle SRAM read edge (the macros register their data)
   * - E4
     - SRAM access (218 ps typical), forwarding from the write buffer, read
       crossbar into lane order, octant fold, operand selection
     - lanes, multiplier operands, the stage shift of a transform butterfly
   * - E5
     - first multiply stage (Booth encoding and compression)
     - partial products, ``LD`` result in the register file, ``SOUT`` beat
       in the output FIFO
   * - E6
     - second multiply stage and rounding
     - 18-bit products
   * - E7
     - first adder level
     - partial sums
   * - E8
     - second adder level, block shift, rounding, saturation
     - write data (chain result, ``ST`` data or the ``SIN`` beat taken from
       the input FIFO)
   * - E9
     - write crossbar, detector class
     - bank port registers for the write, register-file write of the chain
   * - E10
     - SRAM input setup
     - sample SRAM write edge

A bundle's bank writes land at E10, 10 cycles after acceptance, against the
limit of 14 that the compiler's writeback schedule allows. The read-to-write
distance is D = 10 - 3 = 7, the same for all bundles. A write that meets a
read waits in the write buffer and lands by E12 (see Write buffer and
forwarding), so two cycles are spare, not four. They can go on the address
side (before E3), because a stage there moves the read and the write
together and leaves D as it is. On the data path (between E3 and E10) they
can only go as one pair (D = 9), because D must stay odd, as derived in the
next section. Any change of D changes the interface specification.

In the three-lane build option a ``VMUL`` or ``VMULC`` bundle spends two
cycles in the first multiply stage, and only its chain moves. Its last
products are registered at E7, its partial sums at E8, its chain write data
at E9, its register-file write at E10 and its ``WB`` at E11. The ``LD`` and
``SOUT`` edges, the ``ST`` data read, the ``SIN`` beat and the ``ST`` and
``SIN`` bank writes of the same bundle keep the edges of the table. A
buffered ``WB`` of such a bundle lands by E13, so the three-lane build has
one spare cycle, and only on the address side.

Sample banks and the conflict-free order
----------------------------------------

Bank map
~~~~~~~~

A sample address ``n`` has 11 bits. Bit 10 selects the half, and bits 9:0
are five base-4 digits d4 to d0 (d0 in bits 1:0). Sample ``n`` is kept in

- bank ``{n[10], (d4 + d3 + d2 + d1 + d0) mod 4}``,
- row ``n[7:0]``.

The row gives d3 to d0, and the bank gives ``n[10]`` and the digit sum, from
which d4 follows. Each (bank, row) pair therefore holds one sample, and each
bank holds 256. Banks 0 to 3 form half 0 and banks 4 to 7 half 1.

The map puts the four inputs of a butterfly in four different banks:

- In radix-4 stage t (0 to 4) the inputs are ``1024h + base + j * 4^t`` for
  j = 0 to 3, where digit t of ``base`` is zero. They share bit 10 and all
  digits but d_t, which equals j. Their digit sums are S, S + 1, S + 2 and
  S + 3 for some S, which are four different values mod 4, so the inputs
  fill the four banks of half h. This holds at every stride 4^t.
- In the radix-2 stage each bundle carries two pairs, (a, a + 1024) and
  (b, b + 1024), with digit sums 2h and 2h + 1. A pair differs only in bit
  10, so it uses banks k and k + 4, and the bundle uses banks 2h, 2h + 1,
  2h + 4 and 2h + 5. The two radix-2 "halves" are the bank sets {0, 1, 4, 5}
  and {2, 3, 6, 7}.
- A stream beat moves four consecutive addresses, which differ only in d0
  and so fall in the four banks of one half. In digit-reversed order
  (``rev``, see *Grundyism-VDSP cluster interface*, section "Addresses and
  lanes") the four addresses of a beat fall in banks k, k + 1, k + 4 and
  k + 5. A beat is therefore one four-bank write in either order.

Half order
~~~~~~~~~~

A transform is computed in place, so each cycle of it reads the four banks
of one half and writes back the four banks read D edges earlier. A read and a
writeback therefore meet on all four banks or on none. The address generator
takes each butterfly from the half that the writeback at its read edge does
not use.

With D odd and no gaps this is plain alternation. Edges t and t - D have
opposite parity, so in an alternating run the butterfly written back at t
was read from the other half, and no read meets a writeback. Each half issues
every second cycle, and both halves finish a stage on neighbouring edges.

With D even the writeback at t would be in the same half as the read at t,
so plain alternation would meet a writeback at every read, and the rate
would fall to about one butterfly in two cycles (about 6,150 cycles a
transform). The free-half rule would still avoid the meetings, but only by
flipping the phase of the alternation every D edges. We keep D odd so that
the order is conflict-free by construction and the look-back only matters
after a gap.

After a gap the alternation can break. When no writeback of the transform
lands at the read edge (which happens D edges after a gap), the half with
more butterflies left in the stage is taken, half 0 on a tie. When only one
half has butterflies left and its banks are being written at the read edge,
``bundle_ready`` is low for that cycle.

Deciding ``bundle_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~

``bundle_ready`` comes from a flop, so a bundle's fields are unknown until it
has been accepted. The flop is loaded at each edge from registered state and
from the fields of a bundle accepted at that same edge (``ls0_op``,
``ls1_op``, ``mul_op``, ``sin_next``, ``sout_next`` and ``fft_start``). The
rules in *Grundyism-VDSP cluster interface*, section "When bundle_ready is
low", call that bundle the last accepted one. The registered state is:

- the address generator's state (a stage that is not finished, the barrier
  count, the butterflies left in each half, the halves of the last D reads);
- the write buffer's occupancy, and the prediction of a write that will enter
  it at the next edge;
- the stream credit counts, which include the stream operations accepted and
  still in flight.

The fields of the accepted bundle come from the port with the bundle's input
budget of 450 ps, which leaves about 735 ps for their decode and the credit
compare before the flop's setup.

Write buffer and forwarding
---------------------------

An accepted bundle always reads at E3. Outside the generated order a bank
write can meet a read at its E10, for example an ``ST`` against the ``LD`` of
a bundle accepted seven cycles later. The read keeps its edge. The write
waits in the bank's write buffer and retires at the next edge at which the
bank has no read.

- Writes to one bank leave the buffer in the order in which they arrived, and
  a new write to a bank with waiting entries queues behind them.
- A read whose address matches a waiting entry returns the newest match. The
  compare uses the entries present before the read edge and is registered
  with the read, so an entry that arrives at the read edge is not forwarded.
  This keeps the rule that a write at edge t is not seen by a read at t.
- A read of an address whose write has not reached the bank or the buffer
  returns the old value. The interface specification states this as a
  minimum distance of 8 bundles, and the compiler keeps such reads apart.

The meeting is known two cycles ahead, because the bank of each read lane is
registered at E1 and the banks of the writes in flight are registered long
before. The buffer sits at the bank port registers, which are loaded one edge
before the SRAM edge, so ``bundle_ready`` is low in the cycle that ends one
edge before a write meets a read, and in every cycle after which an entry
still waits.

This bounds the wait. Let a write meet a read at edge t. The bundles that can
still read that bank were accepted at t - 3 (whose read caused the meeting)
and t - 2, and they read at t and t + 1, because ``bundle_ready`` is low at
t - 1. From t + 2 on the bank has no read until its buffer is empty, and at
each edge one entry retires while at most one arrives. No entry therefore
waits more than two cycles and no buffer holds more than two entries. A write
lands by E12, or by E13 for the ``WB`` of a three-lane vector multiply, within
the limit of 14.

The bank scheduler carries assertions for the limits: one operation per bank
per edge, reads at E3, no buffered write after E14, and no overflow of the
four-entry buffer.

Stage barrier
-------------

The first butterfly of stage s + 1 is accepted no earlier than eight edges
after the last butterfly of stage s, and ``bundle_ready`` is low for the seven
cycles in between. If the last butterfly of stage s is accepted at L, its
writeback lands at L + 10, and the first read of stage s + 1 comes at
L + 8 + 3 = L + 11, after it. A butterfly of stage s + 1 can read any sample
that stage s wrote, so no shorter wait is safe, and the address order gives
no hazard that would hold it otherwise.

The barrier is predicted from the address generator's state. When the bundle
accepted at an edge takes the last butterfly of a stage, the ready flop falls
at that edge. A half that has run out of butterflies is held, and is never
advanced into the next stage while the other half still owes the current one.

The block-exponent detector is read and cleared at the read edge (E3) of the
first butterfly of each stage. At that point it has seen every word of the
previous stage, and all butterflies of a stage use the same shift. Each
butterfly takes the shift into its pipeline at E4, so a later ``fft_start``,
which loads the shift at E3 of its own bundle, can't change the shift of a
butterfly in flight. For stage 0 the detector is read at E3 of the
``fft_start`` bundle. It covers the words written since the end of the last
transform or the last core reset, up to that edge, which is the symbol when
the last ``SIN`` comes 7 edges or more before ``fft_start``. A word written
later, or kept from before, is not counted, although stage 0 may read it. The
interface gives the distance and the rule for kept words.

A transform ends with a pulse that follows its last butterfly to E10 and
clears ``busy`` and the detector there. ``fft_start`` cancels the pulse of a
transform that it replaces, so the old end can't clear the state of the new
transform. An ``fft_start`` 9 edges after the last butterfly meets the pulse
in its last stage, so ``fft_start`` also masks the pulse's clear of ``busy``
and of the detector in its own cycle. At 10 edges the pulse has cleared both
at the edge that accepts ``fft_start``, and the transform has ended.

Streams
-------

The input and output FIFOs hold 8 beats each. Each keeps a credit count:

- input: beats present, less the beats that accepted ``SIN`` bundles will
  still take at their E8;
- output: free entries, less the beats that accepted ``SOUT`` bundles will
  still push at their E5.

A stream operation cannot be held by its fields, which arrive with it.
The hints do this. A bundle with ``sin_next`` set warns that the next bundle
may carry ``SIN``, and ``bundle_ready`` then stays low until the input credit
is positive, so a beat is reserved for that ``SIN``. ``sout_next`` does the
same with the output credit. Because the counts include the operations in
flight, a ``SIN`` always finds its beat at E8 and a ``SOUT`` always finds room
at E5. A stream operation with no hint before it can find neither, and the
interface specification gives the outcome (``STATUS.underrun``,
``STATUS.overrun``).

Note that an unbroken run of ``SIN`` bundles keeps eight of them in flight,
so it needs nine beats of credit to go on at one a cycle, and the FIFO holds
8. ``s_axis_tready`` is low in a cycle that starts with 8 beats, even when a
``SIN`` takes one at its end, so each time the FIFO fills, the stream loses a
cycle and the credit falls to zero. With the FIFO full at the start and a beat
offered every cycle, the run goes in groups of eight ``SIN`` bundles, each
followed by two held cycles, and 512 ``SIN`` bundles are accepted over 638
cycles (64 groups of ten, less the hold after the last). The output side,
whose beats enter at E5, keeps full rate with 8 entries.

Twiddles
--------

The three twiddle banks hold the same table ``T[r]``, r = 0 to 255, which is
W^r for N = 2,048 in Q1.15 (*Grundyism-VDSP cluster interface*, section
"Transform"). Each bank serves one of the three products of a butterfly, so
all three twiddles are read at E3 with the samples. A table write from the
bus goes to all three banks in a cycle in which none is read, and a table
read reads bank 0.

An exponent e has octant ``o = e >> 8`` and offset ``r = e mod 256``. The
fold reads ``T[r]`` for an even octant and ``T[256 - r]`` for an odd one, and
the unfold swaps and negates the parts as the octant requires. Where r = 0
the value comes from logic, because entry 0 holds 32,767 and cannot hold 1.0,
and because ``T[256]`` is not in the table:

.. list-table:: Exponents formed in logic
   :header-rows: 1

   * - Exponent
     - Twiddle
     - Product ``y`` for ``A = ar + j ai``
   * - 0
     - 1
     - ``(ar, ai)``, no multiply
   * - 256
     - 23,170 - j 23,170
     - multiply by the constant
   * - 512
     - -j
     - ``(ai, -ar)``, no multiply
   * - 768
     - -23,170 - j 23,170
     - multiply by the constant
   * - 1,024
     - -1
     - ``(-ar, -ai)``, no multiply
   * - 1,280
     - -23,170 + j 23,170
     - multiply by the constant

23,170 is ``round(32768 cos(pi / 4))``. The moves and negations produce
18-bit products like the multipliers, so -(-32,768) = 32,768 is kept.

A transform forms exponents ``j * m * 2^(9 - 2t)`` with j at most 3 and m
below 4^t in stages 0 to 4, and exponents below 1,024 in stage 5. The
largest is 3 x 255 x 2 = 1,530. Of the octant borders, a transform forms 0,
256, 512 and 768. It never forms 1,024, which would need ``j * m =
2^(2t+1)`` (no j up to 3 with m below 4^t gives that), nor 1,280, so the
last two rows of the table cannot be reached from the ports.

Arithmetic and block scaling
----------------------------

Arithmetic keeps its growth until the write. Rounding and saturation happen
only where a result is written to a bank or to the register file.

.. list-table:: Widths
   :header-rows: 1
   :widths: 26 20 54

   * - Point
     - Width of a part
     - Reason
   * - samples in banks and register file
     - 16 bits, Q1.15
     - format
   * - products ``y``
     - 18 bits, 15 fraction bits
     - a full-scale ``VMUL`` or ``VMULC`` part reaches 65,535, and a
       ``TWID`` part 46,339 (0x7FFF + j 0x7FFF times W^256)
   * - butterfly adders
     - 20 bits
     - four 18-bit terms reach 262,140, which fits 19 bits, but the rounding
       increment of up to 4 carries that to 2^18, one past 19 bits
   * - chain result
     - 16 bits
     - ``sat16(round_shift(z, s))`` at E9

The products are rounded once, ``(p + 2^14) >> 15``, in the second multiply
stage.

Block scaling uses the detector classes of *Grundyism-VDSP cluster
interface*, section "Transform". A class-c word has each part at most
2^(12+c) in magnitude (2^15 for class 3), and the stage shift equals the class
of the stage's inputs. A twiddle product grows a part by at most
``|cos| + |sin| <= sqrt(2)``. Lane 0 has no twiddle, so a radix-4 output part
is at most 1 + 3 sqrt(2) = 5.24 times the input bound. Even if all four lanes
were twiddled, the growth would be at most 4 sqrt(2) = 5.66. After a shift of
c bits an output part is therefore at most 5.66 x 4,096 = 23,170 for any
class, below 32,767, so a transform stage cannot saturate when stage 0's shift
counts every word that it reads. A radix-2 stage grows a part by at most
1 + sqrt(2) = 2.41. The sum of the shifts is the block exponent in
``STATUS.blk_exp``.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port, middle of the north edge
     - 1.25 ns
     - core, all slots and SRAMs
   * - ``hclk``
     - port, north edge
     - 2.5 ns
     - AHB-Lite slave and the write side of the crossing, asynchronous to
       ``clk``
   * - shift
     - both ports
     - 10 ns
     - scan shift, both clocks driven in phase by the tester

The 900 MHz speed grade is the same design built and timed with ``clk`` at
1.111 ns and a setup uncertainty of 33.4 ps (3%). Its ``hclk`` is timed at
2.222 ns (450 MHz), two core periods, which is stricter than the bus fabric's
400 MHz. The grade's testbench runs ``hclk`` at 2.002 to 2.014 core periods,
and the sign-off power analysis lets no clock run faster than its constraint,
so ``hclk`` can be timed no slower than 2.224 ns there. Timed at 2.222 ns, the
bus port also covers the fabric's 2.5 ns. The derivations below count clock
edges, so their bounds in cycles hold at the grade too, and the nanosecond
figures shrink with the periods.

SRAM clocks
~~~~~~~~~~~

From release 1.6 on, each SRAM has a gated clock of its own. The kit's model
of the 256 x 32 macro draws 1.345 pJ on each edge of its clock pin, whether
its chip enable is high or not, which is 2.15 mW a macro at 800 MHz. So the
wrapper ``sram_256x32`` passes ``clk`` to the macro through a ``clock_gate``
only in a cycle that reads or writes it.

.. list-table:: Gated SRAM clocks
   :header-rows: 1

   * - Macro clock
     - Gate
     - Enable
   * - eight sample banks, ``g_bank[0..7].u_bank.u_sram.u_ram/clk``
     - ``g_bank[i].u_bank.u_sram.u_gate``
     - the bank's port register ``ce_q``, AND NOT ``scan_en``
   * - three twiddle banks, ``u_twiddle.g_bank[0..2].u_ram.u_ram/clk``
     - ``u_twiddle.g_bank[k].u_ram.u_gate``
     - the twiddle unit's register ``ram_ce[k]``, AND NOT ``scan_en``

The enable is the chip enable that the macro itself samples, so the macro
sees an edge exactly when it reads or writes, and its data, address and write
enable keep the timing that they had with a free-running clock. The gate's
latch is transparent while ``clk`` is low and closes at its rising edge, so
the enable, which leaves a register one clock-to-output delay after an edge,
must settle before the next rising edge at the gate. That edge comes earlier
than the edge at the macro by the gate and the buffer after it. The timer
checks it as the gate's clock-gating setup, in both modes. At SS the worst
of the eleven has 665 ps of slack on the product and 492 ps on the grade
(release 1.8, run 50). The macro's output holds its last word while the
clock is stopped, where a free-running macro without chip enable drives an
unknown word, and no
unit reads a bank's output in a cycle after which the bank did not read.

The test enable of each macro gate is tied low, and ``scan_en`` forces its
enable low, so the macro clocks stop while the chains shift. A gate with its
test enable on ``scan_en``, like the slots' gates, would pass every shift edge,
and one that followed the chip enable alone would pass the edges on which the
chain happens to hold a one in ``ce_q``. The macro was idle in shift before,
with its chip enable held low, and it stays idle.

Each domain has an active-low reset.

- ``rst_n`` is asynchronous. ``reset_sync`` samples it with a chain of four
  plain flops (DFFHQNx1, the flop of ``sync_cell``) and drives two resets from
  them, both synchronous to ``clk``. The core reset comes from a fifth flop and
  is used as a synchronous reset by every core flop, because no ASAP7 scan
  flop has an asynchronous reset. The handshake reset clears only the flops
  that drive ``bundle_ready``, ``s_axis_tready`` and ``m_axis_tvalid``.
- ``hresetn`` is released synchronously to ``hclk`` by the bus system, as
  AHB-Lite provides. The bus port uses it directly as a synchronous reset,
  timed as an input like the other bus signals, so it can take a transfer in
  the first cycle after the release. ``hreadyout`` is high in reset.

Both edges of ``rst_n`` pass the synchronizer, so every core flop enters and
leaves reset at the same ``clk`` edge, and static timing covers the assertion
as well as the release. A reset that asserted without a clock edge would reach
some flops one edge before others, for example an SRAM address flop cleared
while its write enable is not, and RTL simulation would not show it.

With edge 1 as the first edge that samples the new level of ``rst_n``, the
handshake outputs are low after edge 3, the core is in reset from edge 4, and
after the release both resets are taken for the last time at edge 5
(*Grundyism-VDSP cluster interface*, section "Resets"). The handshake reset
leads by one edge, so that no bundle or stream beat is taken at the edge at
which the core enters reset. The core reset flop loads the AND of the second to
fourth stages, so once asserted the core reset lasts three edges at least
(3.75 ns), edges 4 to 6 for a pulse that one edge samples. That is longer than
one ``hclk`` period (2.5 ns) plus the setup and hold window of the bus port's
synchronizer, so the bus port sees every core reset.

A reset of one domain leaves the other running. The bus port learns of a core
reset through a ``sync_cell`` on ``hclk``, and while it sees the core in reset a
bus access to a core register or the table ends with an ERROR response. The
interface allows either response for an address phase less than six ``hclk``
cycles after ``rst_n`` falls, or less than four after the core leaves reset. We
derive both bounds with a metastable first stage in each synchronizer.

- Fall. Edge 1 comes at most 1.25 ns after the fall, plus the flop's setup and
  hold window when the first edge misses the new level. The core reset flop
  changes after edge 3, 2.5 ns and one clock-to-output delay later. The bus
  port's synchronizer passes the change to the port logic within 7.5 ns plus
  one window (three ``hclk`` edges, one of them lost to metastability), so an
  address phase sampled 11.25 ns plus two windows and one clock-to-output delay
  after the fall, about 4.6 cycles, ends with ERROR. This leaves more than one
  ``hclk`` cycle of margin to the six cycles of the interface.
- Release. The core reset flop rises one clock-to-output delay after edge 5,
  and the bus port sees it within 7.5 ns plus one window, so an address phase
  four cycles (10 ns) after edge 5 ends with OKAY. The margin is 2.5 ns less
  that delay and window.

A write can end with OKAY and still be discarded by the core reset only if its
address phase comes before the bus port has closed the crossing. That happens
at most four ``hclk`` edges after the first edge of the core reset. Its last
edge comes at least two ``clk`` periods (2.5 ns) later, so these address phases
all fall within the four cycles after the core leaves reset.

These bounds hold for an ``hclk`` period from 2 to 2.5 core periods, which the
interface states. Two core periods is the period at which ``hclk`` is timed.
The fall needs three core periods plus three ``hclk`` periods, two windows and
a clock-to-output delay within six ``hclk`` periods, which holds for any
``hclk`` period a little over one core period. The release needs one
``hclk`` period longer than a clock-to-output delay and a window. The core
reset of three edges is seen as long as one ``hclk`` period plus a window is
shorter than it, and 2.5 core periods leave half a core period to spare. A
bus clock slower than three core periods can miss a short core reset.

The crossing between ``hclk`` and ``clk`` is a four-entry FIFO with
Gray-coded pointers, and it never clears a pointer on one side alone. A reset
of either side raises a flush. Each side, on its own reset or on the flush
seen through its synchronizer, stops pushing or popping and clears its own
pointers, and the crossing reopens only after a request and acknowledge
handshake across it once both resets have been released. Each request carries
a phase bit that toggles from one flush to the next, and the acknowledge
returns it. The write side takes only an acknowledge of its own phase, and the
read side acknowledges only a phase that it has not acknowledged yet, so a late
request or acknowledge of an earlier flush never ends the current one. No
queued write is therefore applied twice or after the flush. The paths into the
synchronizers, and ``rst_n`` into ``reset_sync``, carry a delay bound without
clock latency and no hold check, because their timing is set by the
synchronizers and not by a clock relation:

- from ``clk`` to ``hclk``, one core period (1.25 ns, and 1.111 ns at the
  900 MHz grade). The answer FIFO's write pointer and the request FIFO's read
  pointer can move on every core edge, so the bits of a pointer must arrive
  within one core period of each other, or the ``hclk`` side can sample a code
  that is none of the pointer's values;
- from ``hclk`` to ``clk``, 1.25 ns at either grade. These pointers move once
  a bus period at most, and a word is read two core periods after its pointer
  reaches the first synchronizer stage at the earliest, so 1.25 ns is inside
  both;
- ``rst_n`` into ``reset_sync``, and ``hresetn`` into the ``clk`` side's reset
  synchronizers, 1.25 ns at either grade. The ``hresetn`` budget counts from
  the ``hclk`` arrival at the bus port's registers plus its 1.1 ns input
  delay, so one core period of the grade would leave the path 11 ps.

While both resets are asserted, each side of the crossing forces its half of
the handshake to a fixed state, because at power-up the handshake flops hold no
value. The write side is forced once it sees the core reset, and the read side
once it sees the forced request. That takes up to 3.75 ns for the core reset,
7.5 ns for its view on ``hclk``, one ``hclk`` edge (2.5 ns) and 5 ns back on
``clk``, 18.75 ns in all, or seven core periods and four ``hclk`` periods.
``rst_n`` and ``hresetn`` must therefore be low together for at least 20 ns
and eight ``hclk`` cycles at power-up. Eight ``hclk`` cycles cover the time
for any ``hclk`` period of 1.75 core periods or more.

The modes are ``func`` and ``shift``. ``scan_en`` is 0 by case analysis in
``func`` and is timed as an input in ``shift``.

- Full scan uses eight chains, balanced within 5%, which enter on the west
  edge (``scan_in``) and leave on the east (``scan_out``). The four-lane
  netlist has 11,664 flops, 1,458 a chain. From release 1.4 on, the chains
  also hold the 59 spare flops (see `Spare cells`_).
- The ``hclk`` flops sit at the head of one chain, with a lockup latch before
  its ``clk`` part, because the two trees do not share an insertion delay.
- Each slot has a ``clock_gate`` (an ICG with its test enable on
  ``scan_en``), so gated flops shift.
- SRAM chip enables are held off while ``scan_en`` is high, so shifting
  cannot write a bank, and from release 1.6 on the SRAM clocks are stopped
  (`SRAM clocks`_).
- The five ``reset_sync`` flops are plain DFFHQNx1 flops like those of
  ``sync_cell``, so they are swapped for scan flops and shift on the chains
  like any other flop. Their first flop, like the first flop of every
  synchronizer, never ends a chain.

Ports and budgets
~~~~~~~~~~~~~~~~~

The budget of an interface applies to its signals in both directions. Port
delays count from the mean clock arrival at the port registers. Every output
comes straight from a flop.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Input and output delay
   * - bundle
     - ``bundle_*``
     - north
     - 450 ps
   * - AHB-Lite
     - ``h*``
     - north
     - 1.1 ns
   * - sample input
     - ``s_axis_*``
     - west
     - 500 ps
   * - sample output
     - ``m_axis_*``
     - east
     - 550 ps
   * - scan (``shift``)
     - ``scan_en`` north, ``scan_in`` west, ``scan_out`` east
     -
     - 2 ns at 10 ns

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.25 times as wide as it is tall, sized for 44%
utilization at the floorplan: the standard cells of the synthesized netlist
with every flop counted as its scan flop (SDFHx1, 0.3645 um2), plus the
SRAMs, over the core area.

.. list-table:: Outline estimate
   :header-rows: 1

   * - Item
     - Area
   * - standard cells, flops as SDFHx1 (7,500 flops take 2,730 um2)
     - about 6,400 um2
   * - SRAMs, 11 x 8.36 x 42 um
     - 3,862 um2
   * - sum
     - 10,262 um2
   * - core at 44%
     - 23,320 um2
   * - core at 1.25:1
     - 171 x 137 um = 23,427 um2 (43.8%)
   * - one-site padding, 0.029 um2 a listed cell, about 24,000 cells
     - about 700 um2 (46.8% with padding)

Without the SRAMs and the 576 um2 keep-out, 18,990 um2 are left for cells,
at a density of about 34% (37% with padding), well below the 60% at which
the reference processor's placement stalled.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit ``104b573`` with ``CMUL_LANES`` = 3, and
the outline was sized from that netlist (195.696 x 156.600 um, later rounded
to whole reserved-track pitches as 195.840 x 156.800 um for design review
finding DR-18). An RTL change after the freeze needs a reason from a report,
a review or a failing test, given in its commit message. Two changes came
before the outline was fixed:

- for finding DR-17 (commit ``87de0d8``), the core reset is synchronized at
  both edges and the bus crossing's flush carries a phase bit;
- for finding DR-19 (commit ``34f4ea9``), ``CMUL_LANES`` is 4, as planned.
  The decision for three lanes had been taken on the placed count, which
  holds repair buffers and the scan-enable tree that the estimate never
  counted, while the first synthesis with four lanes was only 0.3% over the
  estimate.

Later changes of function or clocking kept the outline, the pins and the
straps (section `Pins`_):

- release 1.1 (ECO 1), which gives ERROR to a transfer that is not an aligned
  word, folded into the RTL after the release;
- release 1.5 (ECO 2), which gives ERROR to the unmapped offsets, folded into
  the RTL for release 1.6;
- release 1.6, which gates each SRAM clock in its wrapper (`SRAM clocks`_),
  because the macros' clock pins drew 23.7 mW of the product's 57.6 mW on
  every cycle, used or not (run 36);
- release 1.7, in which each transform butterfly carries its stage shift and
  ``fft_start`` cancels the end of a transform that it replaces (`Stage
  barrier`_), because a transform started within three edges of another's
  last butterfly scaled that butterfly with the new stage-0 shift, and the
  old end cleared ``STATUS.busy`` during the new transform (``make
  bench-back-to-back``);
- release 1.8, in which ``fft_start`` also masks the end pulse of the
  transform that it replaces in its own cycle (`Stage barrier`_), because
  an ``fft_start`` 9 edges after the last butterfly still let the old end
  clear the detector.

The four-lane RTL of commit ``34f4ea9``, which also holds the reset change of
DR-17, synthesizes to 55,321 standard cells (11,664 registers, 0.6% over the
estimate) and 11 SRAMs. The floorplan stage sized the outline again from that netlist on
the basis above: 9,266 um2 of cells with every flop counted as SDFHx1, and
3,862 um2 of SRAM, at 44.0% and 1.25:1, each side rounded to the reserved
pitch of 0.320 um. The outline is fixed in the flow's settings:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - die
     - 198.080 (619 pitches)
     - 158.400 (495 pitches)
   * - core
     - 193.752
     - 153.900

The die is 31,376 um2 at 1.251:1. The core is 13% wider and 12% taller than
the estimate above, as the cell area is larger, because the slot pipelines
carry more registers than the unit table counted. The core keeps its south-west margin of 2.16 um and
whole rows and sites, and the east and north margins take the rest (2.168
and 2.340 um). The project's floorplan check reports the plain and the padded
utilization of the placed, scan-inserted design (45.5% and 47.2% in run 06).

Macros
~~~~~~

The ``fakeram7_256x32`` is 8.36 um wide and 42 um tall, with all its signal
pins on M4 along its west edge in R0, and on its east edge when mirrored
(MY).

- The eight sample banks form a row along the south edge, east of the
  keep-out. They stand in four pairs, one MY and one R0, whose pin edges face
  a shared channel of 15 um, so a pair is 2 x 8.36 + 15 = 31.7 um wide. The
  pairs stand back to back, and the row is about 138 um wide on the M9 strap
  pitch. It runs from x = 27.0 um, east of the keep-out, to x = 165.0 um,
  and leaves about 33 um at the east end for the output stream port.
- Pair p holds banks 2p and 2p + 1, so the four banks of half 0 stand in
  the west two pairs and those of half 1 in the east two. The bank port
  registers and the crossbar slices sit in the channels. Pairing bank k
  with bank k + 4 instead, so that every channel carries one read and one
  write in a radix-4 stage, was tried on the four-lane netlist (run 06). It
  gave 868 gcell edges over the adjusted capacity at placement against 567,
  most of the increase around the crossbar, and 11.7 ps of placed setup
  slack against 15.7 ps, so the row keeps the halves together.
- The three twiddle banks stand side by side at the middle of the north side,
  set about 10 um in from the edge to leave room for the north pins' wires,
  just above the multiplier lanes that take their words.

Logic
~~~~~

The crossbars and the permutation sit just north of the bank row. The
multiplier lanes and the butterfly fill the middle band (about 57 um between
the bank row and the twiddle banks), with the register file beside them. The
input stream port sits at the west edge, the output stream port at the east
edge, and the bus port and the bundle register under the north pins.

Keep-out
~~~~~~~~

The chip's process monitor takes 24 x 24 um at the south-west corner. It is a
placement blockage with routing blockages on M1 to M4, and no pin is placed
along it.

Spare cells
~~~~~~~~~~~

From release 1.4 on, both grades carry spare cells in the base layers, so
that a later functional change can be made in the metal layers alone. The
spares stand in groups on a grid over the core. They are placed and fixed
before global placement, and the functional cells are placed round them.

The mix of a group comes from the changes that this block can be expected to
need:

- a decode term in the bus port. The decode of the unmapped offsets in ECO 2
  (release 1.5, *Grundyism-VDSP cluster interface*, section "Unmapped
  offsets") takes nine gates (six NOR2, one NAND2 and two inverters), all
  beside the bus port under the north pins;
- a gate on a slot's enable, which is a NAND2 or NOR2 with an inverter, or an
  AOI22 or OAI22 where an enable meets a select;
- a register added to a status field, which takes a flop of the kind that the
  design uses (SDFHx1), an AOI22 or OAI22 as its load multiplexer, and an
  inverter;
- an XOR2 for a compare or a parity term;
- buffers at two drives, to carry a new net farther than one group reaches.

.. list-table:: Cells of a spare group, in row order, all RVT
   :header-rows: 1

   * - Kind
     - Cell
     - Group
     - Bus-port group
   * - ``tielo``
     - TIELOx1
     - 1
     - 1
   * - ``inv1``
     - INVx1
     - 1
     - 3
   * - ``inv2``
     - INVx2
     - 1
     - 1
   * - ``buf2``
     - BUFx2
     - 1
     - 1
   * - ``buf4``
     - BUFx4
     - 1
     - 1
   * - ``nand2``
     - NAND2x1
     - 1
     - 3
   * - ``nor2``
     - NOR2x1
     - 1
     - 3
   * - ``aoi22``
     - AOI22x1
     - 1
     - 2
   * - ``oai22``
     - OAI22x1
     - 1
     - 2
   * - ``xor2``
     - XOR2x1
     - 1
     - 1
   * - ``flop``
     - SDFHx1 on ``clk``
     - 1
     - 1
   * - ``hflop``
     - SDFHx1 on ``hclk``
     - 0
     - 2
   * - ``tiehi``
     - TIEHIx1
     - 1
     - 1
   * - all
     -
     - 12 cells, 1.37 um2
     - 22 cells, 2.83 um2

The bus-port groups are the four groups of the top row that stand under the
``h*`` pins, where changes to the register map land. They hold the extra
inverters, NAND2, NOR2, AOI22 and OAI22 cells and the two ``hclk`` flops.

Every functional standard cell must have a spare of each kind within 30 um,
Manhattan, centre to centre. The grid and the count follow from that rule:

- An 8 x 6 grid over the core (193.75 x 153.90 um) has a pitch of 24.22 x
  25.65 um, so every point of the core lies within 12.11 + 12.83 = 24.9 um of
  a grid point.
- A group is 5.5 um long (11.3 um in the bus port), so its cells lie within
  2.8 um of its centre (5.7 um in a bus-port group). A group on its grid
  point therefore reaches every point of its grid cell within 27.7 um, and a
  bus-port group within 30.6 um, which the last step below covers.
- Each group goes to the free place nearest its grid point, with a site kept
  free at each end of the row span that it takes. A grid point that falls on a
  macro or the keep-out puts its group beside it, and some cells can then be
  out of reach.
- The rows are then sampled every 1 um along every fourth row, the keep-out
  left out, and a group is added at the worst point while any point is more
  than 29 um from the farthest cell of its nearest group. The 1 um below the rule
  covers the sampling.

On both grades the last step adds three groups: ``g48`` under the north pins
between two bus-port groups, ``g49`` at the north-west corner and ``g50``
beside sample bank 7. That makes 51 groups with 652 spare cells, of which 59
are flops (51 on ``clk`` and 8 on ``hclk``).

A 7 x 6 grid came first. With seven columns three grid points fall on the
twiddle banks, their groups stood off the banks, and cells between twiddle
banks 1 and 2 were 30.8 um from a spare (run 23). The eight columns of the
grid miss the twiddle banks.

The spares take 75.7 um2, against 10,094 um2 of functional standard cells on
the product's release 1.4 database (0.75%) and about 0.7% on the grade's
(run 25). The ceiling is 2%. The share follows from the reach and the mix,
and no cell is added to reach a share.

Ties and holds:

- One TIELO in each group drives every spare input, the gates' inputs and the
  D pin of each spare flop. The TIEHI is left free for a change that needs a
  constant one.
- The output of every combinational spare is left open.
- The tie cells, the combinational spares and each group's tie-low net are
  held (``dont_touch``) through every repair. An ECO lifts the hold on the
  cells and nets that it uses.

Spare flops:

- Each spare flop is connected to its clock port's net (``clk``, and ``hclk``
  in the bus-port groups) before the tree is built, so the tree builder
  balances it in as a sink of a branch that passes no clock gate. A flop on a
  gated branch would stop whenever its slot is idle, and a flop with a tied
  clock could not be used without a new tree sink, which a metal-only change
  cannot add.
- D is tied low and SE is on ``scan_en``. SI and QN are stitched by location
  into the eight chains with the other flops, so a spare that a change uses is
  still scanned. The chains hold 1,465 or 1,466 flops, and the scan-enable
  tree keeps at most 24 loads a net.
- The spare flops draw clock power, and the power goals count it.

SDFHx1, XOR2x1, AOI22x1 and OAI22x1 are listed cells of the padding rule
(`Manufacturability rules`_). Inside a group each of them keeps a free site on
each side, so two sites stand between two listed neighbours, because the
placer pads each cell apart. The rule report of both release 1.4 databases
reads 0, 0 and 0 (run 25).

The cells are named ``spare_g<NN>_<kind>_<n>``, with the kinds of the table
above, and each group's tie-low net is ``spare_g<NN>_low``. Groups ``g00`` to
``g47`` are the grid points, row by row from the south-west corner, and the
groups added for the reach follow from ``g48``.

The project's target check measures the count of each kind, the share and
the reach on both grades' release 1.4 databases. On an ECO's database it
reports the used and free spares of each kind in place of the reach, because
the change uses up the spares nearest to it. ``make spare-reach-fails`` shows
the reach rows failing on a copy without the north-east corner group ``g47``
(43.1 um on the grade's database). A group inside the grid would not do,
because its neighbours still reach every cell.

.. list-table:: Spare cells of the product's release 1.4 database (run 25, target check)
   :header-rows: 1

   * - Figure
     - Rule
     - Measured
   * - groups, spare cells
     -
     - 51, 652
   * - spares of each kind
     - one in every group (``hflop`` in the bus-port groups)
     - 59 ``inv1``, ``nand2`` and ``nor2``, 55 ``aoi22`` and ``oai22``, 8
       ``hflop``, and 51 of every other kind
   * - area share
     - at most 2%
     - 0.75% (75.7 of 10,094 um2)
   * - farthest cell from a spare of its kind
     - at most 30 um
     - 27.8 um (``tiehi``)

Pins
~~~~

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Spacing
   * - north
     - ``bundle_*`` (194), ``h*`` (115), ``clk``, ``rst_n`` and
       ``scan_en``, in the order that the pin placer takes from the cells
       that each pin reaches, so the two buses interleave
     - 312
     - M5
     - 190 um free, about 0.61 um as placed
   * - west
     - ``s_axis_*`` (131), ``scan_in`` (8), above the keep-out
     - 139
     - M4
     - 126 um free above the keep-out, about 0.6 um as placed
   * - east
     - ``m_axis_*`` (131), ``scan_out`` (8)
     - 139
     - M4
     - 106 um free above the bank row, about 0.65 um as placed
   * - south
     - none
     - 0
     -
     -

No pin uses M6 or M7, where every fifth track is reserved. The position of
every pin, as built, is in *Grundyism-VDSP cluster integration notes*.

Layers
~~~~~~

Signals route on M2 to M7 (M1 inside the cells). Power uses M1 and M2 rails
and M8 and M9 straps, joined by via stacks. Every fifth track of M6 and M7 is
blocked for the block's wires, and each via landing on M6 or M7 is
placed between the reserved tracks.

The M6 and M7 tracks (pitch 0.064 um) start 0.160 um from the die's south and
west edges, so the reserved tracks lie at 0.160 + 0.320k um. The die is a
whole number of 0.320 um pitches each way, so the pattern is the same seen
from the opposite edge, and a mirrored or rotated copy keeps it (see
Integration notes).

Clock tree
----------

The root is the ``clk`` pin in the middle of the north edge. The trunks, from
the root down to the last buffer level before the flops, route on M6 and M7
and keep clear of the reserved tracks. A vertical M7 trunk runs down the
middle toward the bank row, with M6 branches to the east and west. The SRAM
clock pins hang on the register tree, beside the bank port registers that
they feed, so a bank and its registers see the same arrival. The clock gates
of the slots sit below the trunk levels, and the tree is balanced across the
gated branches.

From release 1.6 on, each SRAM clock passes its gate (`SRAM clocks`_) and a
BUFx12f after it, both placed beside the macro's clock pin, because the gate
alone would drive the pin (25 fF) with about 246 ps of slew at typical. The
tree is built without the gates, and each gate is then fed from the net two
buffer levels above the nearest register leaf, so that the gate and its
buffer stand in for the two levels that they replace. Fed one level above the
leaf, the macro pins arrived about 40 ps after the median flop at placement.
The net from a gate to its buffer drives no register, so it is a trunk and
routes on M6 and M7.

The first estimate of the insertion delay was 330 to 350 ps, close to the
limit of 350 ps. The four-lane tree measures 264.1 ps at SS with its wires and
31.5 ps of skew (run 07, the project's target check). ``hclk`` has a small
separate tree under the north pins.

Power grid
----------

- The standard-cell rows have M1 and M2 rails, joined by via stacks to M8
  straps, with M9 straps crossing them.
- Each SRAM has an M9 VDD and VSS pair over it, with via stacks down to its
  M4 supply stripes. No power metal runs on M3 to M7 apart from these stacks.
- Every via landing on M6 and M7 is placed between the reserved tracks.

The static drop is at most 3% of the supply on each rail, with the workload's
activity for the cells and 1.5 mW for each SRAM, 16.5 mW for the eleven. In
the modem the chip's grid and bumps feed this block at its M9 straps, and the
drops of the levels add, so the 3% is shared between them. The block's own
drop, from its M9 straps to the cell and SRAM pins, is measured at sign-off,
and the rest is left to the chip's grid (see *Grundyism-VDSP cluster
integration notes*, section "Power").

A rail piece that begins at a macro's side is fed only from the first stack
of each net beyond that end, up to one strap pitch (8.64 um) away, so current
drawn near the end flows along the whole stretch. The SRAM clock buffer
stands at such an end. After the tree is built, every tree buffer on the
rows that share its rails, within a strap pitch of the macro's side, is
moved a strap pitch out, because a leaf buffer on the row below the clock
buffer of bank 2 drew the worst static drop of the 900 MHz grade to 1.02%
(run 47, against a goal of 1.0%). With the move it is 0.90% (run 50).

Manufacturability rules
-----------------------

The product's manufacturability rules only tighten the kit's, and they are
applied by script at build time.

.. list-table:: Rules and how they are applied
   :header-rows: 1
   :widths: 32 68

   * - Rule
     - Application
   * - clock trunks on M6 and M7
     - the tree's trunk nets, from the root to the last buffer level, are
       restricted to M6 and M7 apart from pin-access vias, and route on
       tracks that are not reserved. The router may still step a trunk down
       to change tracks beside a supply stack, so an ECO stage after
       detailed routing routes any such net again with the lower layers
       blocked over the detour
   * - one site of padding
     - flops (DFF, SDF), FAx1, XOR2 and XNOR2, and the four-input AOI and
       OAI cells (AOI22, AOI211, AOI31, OAI22, OAI211, OAI31, A2O1A1I,
       O2A1O1I) get one site (0.054 um) on each side before every
       legalization, in placement, clock tree, repair and each ECO. Spare
       cells of these kinds are listed like any other (see `Spare cells`_)
   * - reserved tracks
     - every fifth track of M6 and M7 (0.32 um apart, the first at 0.16 um
       from the die edge) is blocked over the whole block, macros included,
       for the chip's NoC links

From the final routed database we deliver one rule report with three counts,
each of which must be zero:

- clock trunk segments below M6, apart from pin-access vias;
- listed cells without a free site on each side;
- block wires and vias in reserved tracks.

Budgets
-------

Timing
~~~~~~

.. list-table:: Per-stage budget at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,250
   * - setup uncertainty, 3% of the period
     - -37.5
   * - scan-flop clock to output (SDFHx1, LVT, derated)
     - about -79
   * - setup
     - about -28
   * - derate on the unshared clock path
     - about -30
   * - skew between the launch and capture flops of a stage
     - -40
   * - left
     - about 1,035

After the 5% derate on data paths, 1,035 ps leaves 0.95 to 0.99 ns of logic
and wire a stage, the lower figure for a launching flop with a heavy load.
At the 900 MHz grade the period is 1,111 ps and the uncertainty 33.4 ps, which
leaves about 900 ps, or 0.82 to 0.86 ns of logic and wire. The grade gets
there by synthesis at its own period and by the timing repair's sizing and
SLVT cells, without a change of pipeline.
The multiplier is split into its two stages against that, with an estimated
20 to 80 ps of margin. Splitting the multiply and adder paths further would
cost data-path stages, which come in pairs. Only one pair is spare (D = 9,
see Pipeline), and the three-lane build has none.

We budget 40 ps of skew within a stage, half the tree's limit of 80 ps,
because the launch and capture registers of a stage sit close together and
share most of their tree. The placed timing at SS with OCV and uncertainty,
with the worst slack of each pipeline stage, is kept as a run record, and
shows whether that holds.

The SRAM model is typical-only (218 ps clock to output, 50 ps setup and
hold), so the SRAM paths are timed with a 10% derate. The read path from the
macro to the port register is then about 240 ps plus wire and setup. Every
figure that rests on the SRAM model is an estimate.

Throughput
~~~~~~~~~~

A transform is 5 radix-4 stages and 1 radix-2 stage of 512 butterflies each,
and in an unbroken run the halves alternate with no stall. Counting the edge
of the first acceptance as 0:

.. list-table:: Transform cycles with no gaps from the sequencer
   :header-rows: 1

   * - Item
     - Cycles
   * - the other 3,071 butterflies, one a cycle
     - 3,071
   * - five stage barriers, 7 held cycles each
     - 35
   * - last butterfly to its writeback (E10)
     - 10
   * - ``fft_cycles``
     - 3,116

This is 184 cycles (5.6%) under the limit of 3,300. Every cycle in which
``bundle_ready`` is high and no butterfly is offered adds at least one cycle.
The figure is derived, and the workload run will measure it.

Latency and other targets
~~~~~~~~~~~~~~~~~~~~~~~~~

- Results are in the banks 10 cycles after acceptance, against the limit of
  14. A write that waits in the write buffer lands by E12 (E13 for a
  three-lane vector multiply).
- SLVT cells make up at most 28% of the cells. LVT is the default and is free,
  and SLVT is left to repair on the multiply and adder stages.
- The skew of ``clk`` is within 80 ps and its insertion delay at most 350 ps.

Hand-off
--------

The block is handed to chip integration, where it is placed eight times, with
these views:

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the merged layout of the block
   * - LEF
     - the abstract with pins, obstructions and the reserved tracks left free
   * - Liberty
     - one timing model for each corner (SS, TT, FF), each written in a
       session with that corner alone
   * - netlist
     - the final routed netlist with scan
   * - SPEF
     - parasitics of the final routed database for each corner
   * - SDC
     - the constraints of each mode (``func``, ``shift``)
   * - rule report
     - the three zero counts of the manufacturability rules

Integration notes
~~~~~~~~~~~~~~~~~

How a chip places the eight copies, and what it needs at the block's boundary
(outline and reserved tracks, pins, supply straps, clocks, resets, scan and the
timing models), is given in *Grundyism-VDSP cluster integration notes*.
