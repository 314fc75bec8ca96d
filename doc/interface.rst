Grundyism-VDSP cluster interface
================================

The cluster ``vdsp_cluster`` executes decoded 192-bit bundles from the modem's
program sequencer. Every bundle drives all slots in the cycle it is accepted,
and every slot has a fixed latency. Samples are 16-bit complex numbers in
Q1.15, packed in 32 bits with the real part in bits 31:16 and the imaginary
part in bits 15:0. This document gives everything that is visible at the ports
and in the bus registers, with enough detail to build a reference model and a
self-checking testbench.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``bundle_valid``
     - in
     - 1
     - clk
     - a bundle is offered
   * - ``bundle_data``
     - in
     - 192
     - clk
     - the bundle, field map below
   * - ``bundle_ready``
     - out
     - 1
     - clk
     - the cluster takes the bundle at this edge
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tlast``
     - in
     - 1, 128, 1
     - clk
     - sample input stream, four samples a beat
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - input FIFO has room
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - out
     - 1, 128, 1
     - clk
     - sample output stream, four samples a beat
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - the receiver takes the beat
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``, with a period of 2 to
       2.5 ``clk`` periods (see Resets)
   * - ``hresetn``
     - in
     - 1
     - hclk
     - bus reset, active low, released synchronously to ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chain heads and tails (stitched in the layout, ``scan_out`` is 0 in the RTL)

Every output comes straight from a flop.

Bundle handshake and timing
---------------------------

A bundle is accepted at a rising edge of ``clk`` at which ``bundle_valid`` and
``bundle_ready`` are both high. We call that edge E0 of the bundle, and the
following edges E1, E2 and so on. ``bundle_ready`` is a registered output with no
combinational path from any input: the decision to take a bundle is made one
cycle ahead, from the cluster's registered state and the fields of the bundle
accepted at that edge. The bundle may change while ``bundle_ready`` is low, and
the bundle on the port at the accepting edge is taken. An accepted bundle
always does its work at the edges in the table below, whatever bundles follow
it (the three-lane build option moves the chain of a vector multiply, see
Multiply slot).

.. list-table:: Fixed edges of an accepted bundle
   :header-rows: 1

   * - Event
     - Edge
   * - sample-bank read (``LD``, ``FFT``, ``SOUT``)
     - E3
   * - ``LD`` result written to the register file
     - E5
   * - ``SOUT`` beat enters the output FIFO
     - E5
   * - register-file read for ``mul_a`` and ``mul_b``
     - sees writes at E3 and earlier
   * - register-file read for ``bfy_r``
     - sees writes at E5 and earlier
   * - register-file read for ``ST`` data (``ls1_src``)
     - sees writes at E7 and earlier
   * - ``SIN`` beat taken from the input FIFO
     - E8
   * - chain result written to the register file (``bfy_wen``)
     - E9
   * - sample-bank write (``ST``, ``WB``, ``SIN``)
     - E10, or later from the write buffer, never after E14

A bank read at edge t returns, for each address, the value of the last bank
write to that address at an edge before t. A bank write that meets a read of
its bank at its edge waits in that bank's write buffer. The buffer is first in,
first out: a later write to the bank also waits while earlier ones do, and one
waiting write lands at each edge at which the bank is not read. A write at edge t is not seen by a
read at edge t. The write buffer forwards its entries, so a write counts as
done at its own edge even when it waits in the buffer. For example, a store
accepted at cycle c and a load of the same quad accepted at c + d return the
stored data for d of 8 or more, and the old data for d of 7 or less.

A register-file write at edge t is seen by a read that "sees writes at t".
When both write ports write one quarter at the same edge, write port 1 (the
chain) wins. There is no interlock on the register file: the compiler keeps
dependent bundles apart, and a read before the write returns the old value.
The minimum distances in accepted bundles are therefore:

.. list-table:: Distances for a dependent bundle to see a result
   :header-rows: 1

   * - Producer
     - Consumer
     - Distance (bundles)
   * - ``LD``
     - ``mul_a`` or ``mul_b``
     - 2
   * - ``LD``
     - ``bfy_r``
     - 0 (same bundle sees its own load)
   * - chain (``bfy_wen``)
     - ``mul_a`` or ``mul_b``
     - 6
   * - chain
     - ``bfy_r``
     - 4
   * - chain
     - ``ST`` data
     - 2
   * - ``ST``, ``WB`` or ``SIN``
     - ``LD``, ``SOUT`` or ``FFT`` read of the same address
     - 8
   * - ``ST``, ``WB`` or ``SIN``
     - ``fft_start``, for the words to count in stage 0's shift
     - 7

Distances are counted in edges between acceptances, so gaps in
``bundle_valid`` count too. In the three-lane build option a ``VMUL`` or
``VMULC`` bundle's chain is one edge later (see Multiply slot), so its results
need one more bundle of distance in each chain row (7, 5 and 3, 9 to a bank
read, and 8 to ``fft_start``).

When ``bundle_ready`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bundle_ready`` is low in a cycle when, at the start of that cycle, any of
the following holds:

- the core is in reset or about to enter it (see Resets);
- a transform is running and its next butterfly cannot be issued (stage
  barrier, or a half that would meet a writeback, see below);
- a sample-bank write will enter the write buffer two edges later (its edge
  meets a read of its bank), or a write will still be waiting in the buffer
  after the next edge;
- the last accepted bundle set ``sin_next`` and the input FIFO, less the beats
  that accepted ``SIN`` bundles will still take, is empty;
- the last accepted bundle set ``sout_next`` and the output FIFO, less the
  beats that accepted ``SOUT`` bundles will still push, is full;
- in the three-lane build option only, the last accepted bundle, accepted
  at the edge that starts the cycle, carried ``VMUL`` or ``VMULC``.

A testbench may rely on the list being complete. With the core out of reset,
no transform running, no pending bank writes, no stream hint and, in the
three-lane build option only, no ``VMUL`` or ``VMULC`` accepted at the edge
that starts the cycle, ``bundle_ready`` is high. At four lanes a run of
vector multiplies is accepted at every edge.

Bundle field map
----------------

Bits that are not listed are reserved. They are ignored and may carry any value.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``ls0_op``
     - read slot: 0 ``NOP``, 1 ``LD``, 2 ``FFT``, 3 ``SOUT``
   * - 3:2
     - ``ls0_mode``
     - address mode, see below
   * - 14:4
     - ``ls0_imm``
     - immediate sample address
   * - 25:15
     - ``ls0_step``
     - pointer increment
   * - 30:26
     - ``ls0_dst``
     - register-file quarter written by ``LD``
   * - 31
     - ``ls0_rev``
     - digit-reversed lane order
   * - 33:32
     - ``ls1_op``
     - write slot: 0 ``NOP``, 1 ``ST``, 2 ``WB``, 3 ``SIN``
   * - 35:34
     - ``ls1_mode``
     - address mode
   * - 46:36
     - ``ls1_imm``
     - immediate sample address
   * - 57:47
     - ``ls1_step``
     - pointer increment
   * - 62:58
     - ``ls1_src``
     - register-file quarter read by ``ST``
   * - 63
     - ``ls1_rev``
     - digit-reversed lane order
   * - 65:64
     - ``mul_op``
     - multiply slot: 0 ``PASS``, 1 ``TWID``, 2 ``VMUL``, 3 ``VMULC``
   * - 66
     - ``mul_asrc``
     - operand A: 0 the read lanes, 1 register-file quarter ``mul_a``
   * - 71:67
     - ``mul_a``
     - register-file quarter for operand A
   * - 76:72
     - ``mul_b``
     - register-file quarter for operand B
   * - 82:80
     - ``bfy_op``
     - butterfly slot: 0 ``PASS``, 1 ``FFT``, 2 ``R4``, 3 ``R2``, 4 ``ADD``, 5 ``SUB``, 6 and 7 as ``PASS``
   * - 84:83
     - ``bfy_shift``
     - right shift for every op but ``FFT``
   * - 89:85
     - ``bfy_r``
     - register-file quarter for the second operand of ``ADD`` and ``SUB``
   * - 94:90
     - ``bfy_dst``
     - register-file quarter written with the chain result
   * - 95
     - ``bfy_wen``
     - write the chain result to ``bfy_dst``
   * - 107:100
     - ``perm_sel``
     - lane permutation, four 2-bit offsets
   * - 108
     - ``sin_next``
     - the next bundle may carry ``SIN``
   * - 109
     - ``sout_next``
     - the next bundle may carry ``SOUT``
   * - 110
     - ``fft_start``
     - start a transform with this bundle

The register file holds eight 512-bit registers ``v0`` to ``v7``, each of four
128-bit quarters. A quarter field ``q`` names register ``q[4:2]``, quarter
``q[1:0]``. Lane ``i`` of a quarter is bits ``32*i+31 : 32*i``.

Addresses and lanes
~~~~~~~~~~~~~~~~~~~

The sample memory holds 2,048 samples. Every ``LD``, ``SOUT``, ``ST``, ``WB``
and ``SIN`` moves one quad: four samples at a base address ``A`` whose two low
bits are taken as zero. Lane ``i`` (0 to 3) goes to address ``A + i``, or to
``rev(A + i)`` when the slot's ``rev`` bit is set.

``rev`` is the input order of the transform. For an index ``n`` of 11 bits,
let ``m = n >> 1`` with base-4 digits ``m4 m3 m2 m1 m0`` (``m0`` in bits 1:0).
Then ``rev(n)`` has bit 10 equal to ``n[0]`` and base-4 digits
``d4 d3 d2 d1 d0`` in bits 9:0 with ``d_i = m_(4-i)``. Writing sample ``n`` of
a symbol to ``rev(n)`` prepares it for ``FFT``, which leaves the spectrum in
natural order.

The base address comes from the slot's mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Base address
     - Pointer after the bundle
   * - 0
     - ``imm``
     - unchanged
   * - 1
     - pointer
     - pointer + ``step``
   * - 2
     - ``imm``
     - ``imm`` + ``step``
   * - 3
     - pointer
     - unchanged

Each slot has its own 11-bit pointer, which wraps modulo 2,048 and is 0 after
reset. The pointer keeps its two low bits; they are dropped only when the base
address is formed, so a pointer of 13 gives the base 12 and then becomes
13 + ``step``. The pointer changes only when the slot's op is not ``NOP`` and, for the
read slot, not ``FFT``. The write slot ignores its mode, and its pointer does
not change, when it carries ``WB`` in a bundle whose read slot carries ``FFT``.

The four read lanes pass through the permutation before they reach the
register file, the multiply slot or the output stream. Output lane ``i`` takes
input lane ``(i + perm_sel[2i+1:2i]) mod 4``, so 0 is the identity. Some
common orders:

.. list-table::
   :header-rows: 1

   * - ``perm_sel``
     - Output lanes take
   * - ``0x00``
     - 0, 1, 2, 3
   * - ``0x34``
     - 0, 2, 1, 3 (stride 2)
   * - ``0x77``
     - 3, 2, 1, 0 (reverse)
   * - ``0x55``
     - 1, 2, 3, 0 (rotate)

When the read slot carries ``NOP`` or ``FFT`` with no butterfly issued, the
read lanes are zero.

Read slot
~~~~~~~~~

``LD`` reads a quad, permutes it and writes it to quarter ``ls0_dst`` at E5.
The same lanes are operand A of the multiply slot when ``mul_asrc`` is 0.

``SOUT`` reads a quad, permutes it and pushes it to the output FIFO at E5 as
one beat, lane ``i`` in ``m_axis_tdata[32*i+31 : 32*i]``. When the output FIFO
was empty, the beat is offered on the port from E5. If the FIFO is full before
that edge, the beat is dropped, does not count in the output frame, and
``STATUS.overrun`` is set. A beat that the receiver takes at the same edge does
not make room. This can only happen when the bundle before the ``SOUT`` did not
set ``sout_next``.

``FFT`` issues the next butterfly of the running transform (see Transform).
Its lanes are the butterfly's inputs. ``perm_sel`` must be 0 in such a bundle.

Write slot
~~~~~~~~~~

``ST`` writes quarter ``ls1_src`` to the quad at the write slot's address.
``SIN`` writes the beat taken from the input FIFO at E8 (sample ``i`` from
``s_axis_tdata[32*i+31 : 32*i]``). If the FIFO is empty before that edge,
zeros are written and ``STATUS.underrun`` is set, and a beat that arrives at
the same edge is not taken. This can only happen when the
bundle before the ``SIN`` did not set ``sin_next``. ``WB`` writes the chain
result to the write slot's own address, like ``ST``. In a bundle whose read slot carries ``FFT``, ``WB`` writes the
butterfly's outputs back to the addresses that it read, and writes nothing
when no butterfly was issued.

Multiply slot
~~~~~~~~~~~~~

Operand A is the read lanes or quarter ``mul_a``, operand B is quarter
``mul_b``. The products ``y`` are 18-bit complex values with 15 fraction bits.
For a complex product ``pr + j pi`` of two Q1.15 values (``pr = ar*br -
ai*bi``, ``pi = ar*bi + ai*br``, computed exactly), the lane returns
``(pr + 2^14) >> 15`` and ``(pi + 2^14) >> 15`` with an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - ``mul_op``
     - Result
   * - ``PASS``
     - ``y = A``, sign-extended
   * - ``TWID``
     - ``y = A * W``, with the twiddle of each lane from the running butterfly; ``y = A`` when no butterfly was issued
   * - ``VMUL``
     - ``y = A * B``
   * - ``VMULC``
     - ``y = A * conj(B)``, that is ``pr = ar*br + ai*bi``, ``pi = ai*br - ar*bi``

The cluster has four multipliers, one a lane. Every operation of the slot
takes one pass, so a ``VMUL`` or ``VMULC`` bundle has the edges of the table
above, its results reach the banks at E10 like every other bundle's, and
vector multiplies are accepted on consecutive edges with ``bundle_ready``
high.

The RTL can also be built with three multipliers (``CMUL_LANES`` = 3, the
define ``VDSP_CMUL_LANES``). ``TWID`` never needs more than three products,
because lane 0 of a radix-4 butterfly and lanes 0 and 2 of a radix-2 pair
have the twiddle ``W^0``. ``VMUL`` and ``VMULC`` then take two passes: every edge of the bundle's chain from the multiply
slot on (the ``bfy_r`` read, which then sees writes at E6 and earlier, the
register-file write of the chain result, and ``WB``) is one edge later than in
the table above, and ``bundle_ready`` is low in the cycle after the
bundle is accepted, so the pass has a free multiplier. Results are the same
at both lane counts.

Butterfly slot
~~~~~~~~~~~~~~

The butterfly slot forms ``z`` from the products, then writes the chain result
``r = sat16(round_shift(z, s))`` for each real and imaginary part, where
``round_shift(z, s) = (z + 2^(s-1)) >> s`` for ``s`` of 1 to 3 and ``z`` for
``s`` = 0, and ``sat16`` clamps to -32,768 and 32,767. ``s`` is ``bfy_shift``,
or the stage shift for ``FFT``.

.. list-table::
   :header-rows: 1

   * - ``bfy_op``
     - ``z``
   * - ``PASS``
     - ``z_i = y_i``
   * - ``R4``
     - radix-4: ``z0 = y0+y1+y2+y3``, ``z1 = y0-j*y1-y2+j*y3``, ``z2 = y0-y1+y2-y3``, ``z3 = y0+j*y1-y2-j*y3``
   * - ``R2``
     - two radix-2: ``z0 = y0+y1``, ``z1 = y0-y1``, ``z2 = y2+y3``, ``z3 = y2-y3``
   * - ``FFT``
     - ``R4`` in stages 0 to 4, ``R2`` in stage 5, with the stage shift
   * - ``ADD``
     - ``z_i = y_i + R_i``, ``R`` = quarter ``bfy_r``
   * - ``SUB``
     - ``z_i = y_i - R_i``

Here ``j*(a + jb) = -b + ja``. The chain result goes to quarter ``bfy_dst`` at
E9 when ``bfy_wen`` is set, and to the banks when the write slot carries
``WB``.

Transform
---------

A transform is the 2,048-point forward FFT, ``X[k] = sum x[n] W^(nk)`` with
``W = exp(-2 pi j / 2048)``, of the symbol in the sample memory, computed in
place. The input sample ``n`` must be at address ``rev(n)`` (``SIN`` with
``ls1_rev`` set) and ``X[k]`` is left at address ``k``. The sequencer sends
3,072 bundles with ``ls0_op`` = ``FFT``, ``mul_op`` = ``TWID``, ``bfy_op`` =
``FFT``, ``ls1_op`` = ``WB`` and ``perm_sel`` = 0, the first with
``fft_start`` set. ``fft_start`` clears the transform state, takes the stage-0
shift from the detector and starts stage 0 at once, so that bundle carries the
first butterfly. It may come while a transform runs, and replaces it. The
butterflies already accepted finish with the shift of their own stage, and the
halves of their writebacks still in flight are kept, so the new transform's
first butterflies avoid those halves. ``fft_start`` and ``bfy_op`` = ``FFT``
are used only in bundles whose read slot carries ``FFT``. An ``FFT`` bundle
after the last butterfly issues nothing.

Stages 0 to 4 are radix-4 and stage 5 is radix-2. Each stage has 512 bundles,
256 in each half. In the notation below, ``i`` runs from 0 to 255 in each half
in turn of issue, and ``<<`` inserts bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Half ``h``
     - Lane addresses
     - Twiddle exponents
   * - ``t`` = 0 to 4
     - address bit 10
     - ``p_j = 1024h + base + j * 4^t``, where ``base`` is ``i`` with two zero bits inserted at bit ``2t``
     - ``e_j = j * (base mod 4^t) * 2^(9 - 2t)``
   * - 5
     - digit-sum pair {0, 1} for ``h`` = 0, {2, 3} for ``h`` = 1
     - lanes 0, 1 at ``a`` and ``a + 1024``, lanes 2, 3 at ``b`` and ``b + 1024``; ``a`` and ``b`` are ``i`` (bits 7:0) with digit ``d4`` chosen so that the digit sum is ``2h`` and ``2h + 1`` modulo 4
     - ``e0 = e2 = 0``, ``e1 = a``, ``e3 = b``

Each lane ``j`` is multiplied by ``W^(e_j)`` in the multiply slot, then the
butterfly slot combines the lanes, and ``WB`` writes lane ``j`` of the result
back to the lane's address.

Half order. Every butterfly reads four banks of one half and writes back
seven edges later. The cluster issues each butterfly from the half that the
writeback at its read edge does not use: with no gaps the halves simply
alternate. When no writeback of the transform meets the read edge, the half
with more butterflies left in the stage goes, half 0 on a tie. When the only
half with butterflies left would meet a writeback, ``bundle_ready`` is low for
that cycle.

Stage barrier. The first butterfly of stage ``s + 1`` is accepted no earlier
than eight edges after the last butterfly of stage ``s`` (its read then comes
after the last writeback of stage ``s``), and ``bundle_ready`` is low in
between. The transform ends with the last writeback of stage 5, and
``STATUS.busy`` falls then. A transform replaced by ``fft_start`` (accepted up
to 9 edges after its last butterfly) does not end, and its last writeback
clears neither ``busy`` nor the detector. An ``fft_start`` at the edge of the
last writeback finds the transform ended.

Block scaling. Every sample word written to the banks (``SIN``, ``ST`` and
``WB``) passes a detector that keeps the largest class of any real or
imaginary part since it was last cleared:

.. list-table::
   :header-rows: 1

   * - Class
     - Range of each part
   * - 0
     - -4,096 to 4,095
   * - 1
     - -8,192 to 8,191
   * - 2
     - -16,384 to 16,383
   * - 3
     - any other value

The detector counts a word at the edge at which the word is written to its
bank (E10 of its bundle, or its own edge counted as above when it waits in the
write buffer). The shift of a stage is the detector's class at E3 of the
stage's first butterfly, that is from the writes that the stage's reads can
see, and the detector is cleared at that edge. A word written at that edge
counts for the stage. Stage ``s + 1`` therefore takes the class of stage
``s``'s outputs. The detector is also cleared at the end of a transform and by
a core reset, so stage 0 takes the class of the words written since the last
transform ended or the last core reset, up to E3 of the ``fft_start`` bundle
(the symbol, loaded with ``SIN`` at the distance of the table in Bundle
handshake and timing). Stage 0 counts only these words. A symbol kept through a
core reset, or a transform's own results, must be written again or transformed
with ``CONFIG.fixed`` set.
``CONFIG`` must not be written while a transform runs; it is read at the first
butterfly of every stage. With
``CONFIG.fixed`` set, every stage uses ``CONFIG.shift`` instead. The sum of
the shifts of the current or last transform is in ``STATUS.blk_exp``: the
spectrum is ``X[k] * 2^-blk_exp``.

Twiddles. The three twiddle banks hold the table ``T[r]`` for ``r`` = 0 to
255: real part ``min(32767, round(32768 cos(pi r / 1024)))`` and imaginary
part ``-round(32768 sin(pi r / 1024))``. The table is loaded over the bus
before the first transform, and reset does not change it. The twiddle of an
exponent ``e`` (octant ``o = e >> 8``, ``r = e mod 256``) is formed from
``T[r]`` (``o`` even) or ``T[256 - r]`` (``o`` odd) by swapping and negating
parts as the octant requires. Where ``r`` = 0 the twiddle is exact and comes
from logic: ``W^0 = 1``, ``W^512 = -j`` and ``W^1024 = -1`` are applied as
exact moves and negations, and ``W^256``, ``W^768`` and ``W^1280`` use the
constant 23,170 for cos(pi / 4).

Streams
-------

Each stream moves four samples a beat, sample ``i`` in bits
``32*i+31 : 32*i``, the earliest sample in lane 0. A frame is ``FRAME.beats +
1`` beats (512 after reset, one symbol). ``FRAME`` must be written only while
both streams are between frames.

The input FIFO holds 8 beats. ``s_axis_tready`` is high in a cycle that starts
with fewer than 8 beats in the FIFO and the core out of reset. A beat that a
``SIN`` takes at the end of the cycle does not make room. ``s_axis_tlast`` is
expected on the last beat of each frame. A beat with ``tlast`` in another
place, or the last beat without it, sets ``STATUS.tlast_err``. The frame count
restarts only after a beat with ``tlast``. After a last beat without
``tlast`` the count runs on, so the next frame's ``tlast`` sets the error too.

The output FIFO holds 8 beats. ``m_axis_tlast`` is set on the last beat of
each output frame. ``m_axis_tvalid`` and ``m_axis_tdata`` hold until
``m_axis_tready``, as AXI4-Stream requires.

Stream hints. A bundle with ``sin_next`` set promises nothing by itself, but
makes the cluster hold ``bundle_ready`` low until the next ``SIN`` can take a
beat. A compiler sets ``sin_next`` on every bundle before a ``SIN`` (and on
the ``SIN`` bundles of a run, except the last), and ``sout_next`` likewise.

AHB-Lite registers
------------------

The bus port is an AHB-Lite slave on ``hclk``. It serves aligned 32-bit
transfers: ``hsize`` of 3'b010 (a word) with ``haddr[1:0]`` of 2'b00. Any other
transfer that the bus port takes ends with an ERROR response and has no effect
(see Transfers that are not aligned words). ``hburst``, ``hprot`` and ``htrans[0]`` are not decoded, so
a burst is served as single transfers. Address bits 31:11 are ignored. A
transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.

Release 1.0 did not decode ``hsize`` or ``haddr[1:0]``: it took every transfer
as a word, and a byte or halfword write wrote the whole word. Release 1.1 (the
first engineering change on the 1.0 layout) gives such transfers the ERROR
response below. Aligned word transfers are served as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x56445350
     - fixed identification
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - bit 0 ``fixed``, bits 2:1 ``shift``
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``busy``, bits 3:1 ``stage``, bits 8:4 ``blk_exp``, bit 9 ``underrun``, bit 10 ``overrun``, bit 11 ``tlast_err`` (bits 9 to 11 clear when written with 1)
   * - 0x00C
     - ``FRAME``
     - RW
     - 511
     - bits 8:0 ``beats``, beats per frame less one, for both streams
   * - 0x400 to 0x7FC
     - ``TWIDDLE[r]``
     - RW
     - kept
     - table word ``r`` = (offset - 0x400) / 4, real part in bits 31:16

Offsets 0x010 to 0x3FC are unmapped (see Unmapped offsets). Bits that are not
listed read as 0 and ignore writes, and a write to ``ID`` ends with OKAY and
changes nothing. ``STATUS.stage`` and ``blk_exp`` keep their values after a
transform ends. From ``fft_start`` until E3 of its bundle, ``blk_exp`` keeps
the previous sum.

Writes are posted: the slave takes a write with no wait state while its write
queue has room, and holds ``hreadyout`` low while the queue is full. The queue
holds at least four writes, and a place becomes free a few ``hclk`` cycles after
the core has taken the write, so a burst of writes can see wait states before
four are outstanding. A read holds ``hreadyout`` low until the core has answered. Transfers
take effect in the core in bus order. A table write goes to all three twiddle
banks in the first cycle in which no twiddle bank is read, which during a
transform may be the next stage barrier; whether a running transform sees the
old or the new entry is free, so the table must be written with no transform
running. A table read reads bank 0 the same way.

While the core is in reset, every transfer gets an ERROR response: one cycle
with ``hreadyout`` low and ``hresp`` high, then one with both high. The core
reset reaches the bus port through a synchronizer, so a transfer whose address
phase comes less than six ``hclk`` cycles after ``rst_n`` falls, or less than
four after the core leaves reset, may end either way. A write that ends with
OKAY in that window may have been discarded by the reset.

Transfers that are not aligned words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer is refused when the bus port takes it (``hsel``, ``hready`` and
``htrans[1]`` high at an ``hclk`` edge, the end of its address phase) with
``hsize`` other than 3'b010, or with ``haddr[1:0]`` other than 2'b00. ``hsize``
and ``haddr`` are sampled with the address phase like every other address
field. A refused transfer gets the ERROR response: in the first cycle of its
data phase ``hreadyout`` is low and ``hresp`` high, in the second both are
high, and the next transfer can be taken at the end of the second cycle. A
refused write is not queued and changes nothing in the core. A refused read is
not sent to the core, and ``hrdata`` is zero in both cycles of its response.
It stays zero until a later read completes with OKAY: a read that ends with
ERROR after it, whether refused too or taken in a core reset's window, keeps
``hrdata`` at zero, since only a read answered by the core loads it. A refused
write leaves ``hrdata`` as it was. IDLE and BUSY transfers, and any transfer with ``hsel`` low, are
never refused; IDLE and BUSY get the usual zero-wait OKAY. An address phase
that is extended while ``hready`` is low is judged at the edge at which
``hready`` is high and the transfer is taken.

.. list-table::
   :header-rows: 1

   * - Where a refused transfer meets
     - Outcome
   * - a posted write just before it (the refused transfer's address phase in
       the write's data phase)
     - the write ends with OKAY and is queued as usual; it takes effect in the
       core, in bus order with the writes before it, unless a reset discards
       it (see Resets). The refused transfer then gets ERROR.
   * - a full write queue
     - a write that waits for room holds ``hreadyout`` low, so the refused
       transfer's address phase is extended until that write ends, with OKAY,
       or with ERROR where the core reset discards it.
       The refused transfer needs no room in the queue: it gets ERROR with no
       wait state beyond the response's first cycle, and the queued writes take
       effect as usual.
   * - a read waiting for the core
     - the read holds ``hreadyout`` low, so the refused transfer's address
       phase is extended until the read ends, with OKAY and its data, or with
       ERROR where the core reset discards it. The refused transfer is taken
       at the end of the read's last cycle, after the master has sampled
       ``hrdata``, then gets ERROR. A refused read then sets ``hrdata`` to
       zero; a refused write leaves it.
   * - a queued write or an outstanding read at the core
     - none is changed, dropped or delayed: a refused transfer puts nothing in
       the crossing and takes nothing out
   * - the core in reset
     - ERROR as for every transfer while the core is in reset; a refused read
       also sets ``hrdata`` to zero
   * - ``rst_n`` falling during the refused transfer's response
     - the response ends as it started; the core reset discards queued writes
       as in Resets, and a refused write was never among them
   * - ``hresetn`` low during the response
     - the response is cut: ``hreadyout`` is high, ``hresp`` low and
       ``hrdata`` zero while ``hresetn`` is low, as in Resets
   * - the first cycle after ``hresetn`` rises, or after the core's release
       has crossed to ``hclk``
     - a transfer taken at the end of that cycle is judged like any other: a
       refused one gets ERROR, a word gets the usual response
   * - a word transfer in the cycle after the ERROR response (taken at the
       end of the response's second cycle)
     - served as usual, with OKAY
   * - the master cancelling the next transfer (``htrans`` IDLE in the
       response's second cycle, as AHB-Lite allows after ERROR)
     - nothing is taken, and ``hreadyout`` stays high with ``hresp`` low

Unmapped offsets
~~~~~~~~~~~~~~~~

Until ECO 2, offsets 0x010 to 0x3FC read as 0 and ignore writes, with an OKAY
response, so software that addresses them by mistake sees no fault. ECO 2
refuses a transfer to these offsets in the same way as a transfer that is not
an aligned word. The offset is judged from ``haddr[10:2]`` when the transfer is
taken: it is unmapped when ``haddr[10]`` is low and ``haddr[9:4]`` is not zero.
Address bits 31:11 stay ignored, so the gap repeats in every 2 kB window (0x810
is refused like 0x010). Offsets 0x000 to 0x00C and 0x400 to 0x7FC are served as
before.

An unmapped transfer gets the two-cycle ERROR response. An unmapped write is
not queued and changes nothing in the core, and an unmapped read is not sent to
the core and sets ``hrdata`` as a refused read does. A transfer that is both
unmapped and not an aligned word gets one ERROR response like any other refused
transfer. From ECO 2 on, a word transfer in the table above means one to a
mapped offset. Where an unmapped transfer meets the cases of that table, it ends
as follows.

.. list-table::
   :header-rows: 1

   * - Where an unmapped transfer meets
     - Outcome
   * - a posted write just before it
     - the write ends with OKAY and takes effect in bus order as usual. The
       unmapped transfer then gets ERROR.
   * - a full write queue
     - its address phase is extended until the waiting write ends, with OKAY or,
       where the core reset discards it, with ERROR. The unmapped transfer then
       gets ERROR with no further wait state and takes no room in the queue.
   * - a read waiting for the core
     - its address phase is extended until the read ends, with OKAY and its
       data or with ERROR, and it is taken after the master has sampled that
       read's ``hrdata``. It then gets ERROR. An unmapped read sets ``hrdata``
       to zero, and an unmapped write leaves it.
   * - the core in reset
     - ERROR, as for every transfer in a core reset, and an unmapped read sets
       ``hrdata`` to zero. Both ways of ending in the core reset's window are
       ERROR, so an unmapped transfer whose address phase comes less than six
       ``hclk`` cycles after ``rst_n`` falls, or less than four after the core
       leaves reset, gets ERROR too.
   * - ``hresetn`` low during the response
     - the response is cut. ``hreadyout`` is high, ``hresp`` low and ``hrdata``
       zero while ``hresetn`` is low, as in Resets.
   * - the first cycle after ``hresetn`` rises, or after the core's release
       has crossed to ``hclk``
     - an unmapped transfer taken at the end of that cycle gets ERROR, and a
       transfer to a mapped offset gets the usual response

Resets
------

``rst_n`` resets the core, ``hresetn`` the bus port. A reset of one domain
leaves the other running.

``rst_n`` is synchronized to ``clk`` in both directions, so the core enters and
leaves reset at clock edges. In the table, edge 1 is the first rising edge of
``clk`` at which the synchronizer samples the new level of ``rst_n``. That is
the first rising edge after the change, or the second when the change comes
within the flop's setup and hold window of the first. Later edges are counted
from there.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls
     - ``bundle_ready``, ``s_axis_tready`` and ``m_axis_tvalid`` are low after
       edge 3. A transfer at edge 3 or earlier completes its handshake as
       usual. The core is in reset from edge 4: bundles, stream beats and
       transforms in flight, the write buffer and the FIFOs are lost, and the
       pointers, ``CONFIG``, ``STATUS`` and ``FRAME`` return to their reset
       values, and the stream hints of the last accepted bundle are cleared.
       The sample banks, twiddle banks and register file keep their contents,
       except that a bank or register-file write of a bundle in flight may or
       may not be made.
   * - ``rst_n`` rises
     - the core takes its reset for the last time at edge 5. The handshake
       outputs can be high after edge 6, so the first bundle or stream beat can
       be accepted at edge 7. The bus port answers OKAY again once the release
       has crossed to ``hclk``, within four ``hclk`` cycles of edge 5; a
       transfer before then gets ERROR
   * - short ``rst_n`` pulse
     - once the synchronizer has sampled ``rst_n`` low, the core stays in
       reset at three edges at least (edges 4, 5 and 6 for a pulse seen at one
       edge only). A pulse that no edge samples low has no effect, so
       ``rst_n`` must stay low for at least one ``clk`` period plus the flop's
       setup and hold time to be sure of a reset.
   * - power-up
     - ``rst_n`` and ``hresetn`` must be low together for at least 20 ns and
       eight ``hclk`` cycles, with both clocks running, before either is
       released, so that the bus crossing reaches a known state
   * - ``hresetn`` low
     - ``hreadyout`` is high, ``hresp`` low, ``hrdata`` zero; writes queued for
       the core that have not taken effect are discarded
   * - ``hresetn`` rises
     - the first transfer is taken at the first ``hclk`` edge that samples
       ``hresetn`` high
   * - core reset with bus writes queued
     - the queued writes are discarded; none is applied after the core leaves
       reset
   * - core reset while a write or read waits in its data phase
     - once the bus port sees the core in reset, the waiting transfer ends
       with ERROR
   * - either reset
     - no queued write is applied twice

``hresetn`` is synchronous to ``hclk`` in both directions, as the bus system
drives it from an ``hclk`` flop, and it is timed like the other bus inputs.

The bus port and the windows of the table hold for an ``hclk`` period of 2 to
2.5 ``clk`` periods. ``hclk`` is timed at two ``clk`` periods, and a bus clock
slower than three ``clk`` periods could miss a short core reset.

A bus write that got an OKAY response has been applied exactly once unless a
reset of either domain discarded it before it took effect.

Scan
----

``scan_en`` is 0 in functional mode. In scan shift both clocks are driven in
phase at 100 MHz. The RTL leaves ``scan_in`` unread and ``scan_out`` at 0; the
layout stitches eight chains between them. SRAM chip enables are held off
while ``scan_en`` is high. Whatever the shift leaves in the flops acts on the
first functional edges and can write the banks, so after scan shift the block
is started with the power-up reset, and the sample banks and the twiddle table
must be written again.
