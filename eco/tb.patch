diff --git a/tb/README.rst b/tb/README.rst
index 2f94fea..319612b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,6 +123,11 @@ These checks run in every cycle of every run:
 - The core reset timing of the interface specification, as described below.
 - While ``hresetn`` is low, ``hreadyout`` must be high, ``hresp`` low and
   ``hrdata`` zero. Every ERROR response must take exactly two cycles.
+- A transfer that is not an aligned word must end with ERROR whether the core
+  is in reset or not, with exactly one cycle of ``hreadyout`` low, the first
+  of its data phase. A refused read must show ``hrdata`` zero in both cycles,
+  and ``hrdata`` must stay zero until a later read ends or ``hresetn`` falls.
+  A refused write must not change the expected register values (see below).
 - A bus transfer whose address phase comes from six ``hclk`` cycles after
   ``rst_n`` falls until edge 5 of the release must end with ERROR. One whose
   address phase comes four ``hclk`` cycles or more after edge 5 must end with
@@ -235,13 +240,16 @@ first ones.
        ``hresetn`` pulses and 12 ``rst_n`` pulses at 0 to 11 ``hclk`` cycles
        after the address phase of a table read, each followed by reads of two
        other table words, so that an answer left in the crossing by a reset
-       would come back for the wrong read.
+       would come back for the wrong read. Then refused transfers around
+       each reset (see below).
      - DR-4, DR-5
    * - ``registers``
      - Reset values, field masks, aliases of the 2 kB window, unmapped
-       offsets, narrow and IDLE transfers, the whole table, posted writes
-       after an idle bus, back-to-back transfers, ``hready`` held low by
-       another slave, and the write-one-to-clear flags.
+       offsets, a refused narrow write and IDLE transfers, the whole table,
+       posted writes after an idle bus, back-to-back transfers, ``hready``
+       held low by another slave, and the write-one-to-clear flags, with a
+       refused write of ones to ``STATUS`` while ``underrun`` is set. Then
+       the refused transfer cases below.
      -
    * - ``ready``
      - Hints with an empty input FIFO and a full output FIFO, bank write
@@ -303,6 +311,72 @@ first ones.
 
 ``hazards``, ``streams`` and ``resets`` also run with a second seed.
 
+Transfers that are not aligned words
+------------------------------------
+
+From release 1.1 the bus port refuses a transfer whose ``hsize`` is not a
+word or whose ``haddr[1:0]`` is not zero. A bus item carries its own size and
+the full address, and ``refused()`` tells the bench which items must end with
+ERROR. ``bus_write`` leaves the expected ``CONFIG`` and ``FRAME`` values and
+the model alone for a refused write, so every later read checks that it
+changed nothing. Cycles with no transfer drive a random ``hsize``, and
+``IDLE`` items a random ``htrans`` of IDLE or BUSY, which must still get a
+zero-wait OKAY. An item with ``cancel_on_error`` is turned into IDLE in the
+second cycle of the ERROR before it, as AHB-Lite allows.
+
+``registers`` ends with these cases:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Checks
+   * - Each size other than a word at offset 0, and a word at offsets 1, 2
+       and 3, on ``CONFIG``, ``FRAME`` and a random ``TWIDDLE`` word, then 16
+       random shapes. Each is a word write, a refused read and a refused
+       write directly after it (in both orders), a word read, a refused
+       transfer, and a word write and read.
+     - The ERROR response, the written value read back, and the word write
+       after the ERROR taken at the end of its second cycle with no wait
+       state. An ``ID`` read before leaves ``hrdata`` non-zero, so the zero
+       of the refused read shows.
+   * - The transfer behind a refused one cancelled in the ERROR's second
+       cycle, four times. ``IDLE`` and ``BUSY`` with all 32 shapes. A refused
+       transfer held in its address phase by another slave's wait states.
+     - The cancelled write or read has no effect and the cycle after it is a
+       zero-wait OKAY. The held transfer gets one ERROR.
+   * - 300 random word, refused and ``IDLE`` transfers on three registers and
+       an unmapped offset, with gaps and aliases above the 2 kB window.
+     - Read data against the values that the case keeps.
+   * - Four times during a transform, once in each of stages 0 to 3: nine
+       table writes that rewrite the words the table holds and two ``FRAME``
+       writes, so that the write queue fills, then a refused transfer, a
+       table read that waits for a cycle with no twiddle read, a second
+       refused transfer and read-backs.
+     - The last write before the first refused transfer must have waited for
+       the full queue at least once, and the longest table read must have
+       waited at least 16 cycles (a read with no transform waits about
+       eight; in stage 3 it waits for the end of the transform). ``FRAME``
+       must hold the last queued value and the table read its word.
+
+``resets`` ends with refused transfers around each reset alone, with
+bundles, beats and bus traffic running:
+
+- Eight ``hresetn`` pulses that fall in the first or second cycle of a
+  refused transfer's response, with refused, word and ``ID`` transfers queued
+  before them. A refused transfer must be taken in the first cycle after each
+  release, and the word reads after it must find ``CONFIG`` and a table word
+  unchanged.
+- Eight ``rst_n`` pulses that fall in the first or second cycle of a refused
+  table write's response, with a stream of transfers from the fall until
+  eight ``hclk`` cycles after the release window: refused transfers only in
+  four pulses, and mixed with word writes and ``ID`` reads in the others.
+  Transfers are taken every other cycle or closer, so refused ones meet the
+  first cycle after the release has crossed to ``hclk`` in some pulses. The
+  table word must keep its value.
+- The traffic that ``resets`` sends while the core is in reset includes a
+  refused transfer in every round.
+
 Vector multiply runs
 --------------------
 
@@ -462,6 +536,57 @@ come from a copy of the bench without that limit.
      - ``programs`` stalled with ``bundle_ready`` low until the watchdog, so
        the credit comparisons were not reached. ``ready,bank_stress`` passed.
 
+The checks of refused transfers were seen to fail on these copies of the
+patched bus port, each built outside the repository, in ``registers`` and
+both ``resets`` runs (the other runs have no refused transfers) and in every
+one of 40 bus port bench seeds unless the table says otherwise.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 40 30
+
+   * - Bad bus port
+     - Cluster bench
+     - Bus port bench
+   * - ``refuse`` without its ``hsize`` term
+     - ``refused WRITE at 00000004 (hsize 6) got OKAY``
+     - first cycle of the response not ERROR, the refused transfer ended
+       with OKAY
+   * - ``refuse`` without its ``haddr[1:0]`` term
+     - refused writes at offsets 1 and 2 got OKAY, a refused read showed
+       the ``ID`` value
+     - as above
+   * - no clearing of ``hrdata`` for a refused read
+     - ``hrdata`` non-zero in the response and after it
+     - the same
+   * - ``hrdata`` given back its last read value when the bus goes idle
+       after a refused read
+     - ``hrdata ... after a refused read, with no read ended since``
+     - the same
+   * - a refused write queued and applied
+     - ``CONFIG`` read back with the refused value
+     - a refused transfer reached the core
+   * - a refused read sent to the core
+     - later reads answered with the refused read's word, then a hang
+     - as above
+   * - a refused transfer given one wait state before its ERROR
+     - ``had 2 cycles with hreadyout low, expected 1``
+     - first and second cycle of the response wrong
+   * - transfers ignored in the first cycle after ``hresetn`` rises
+     - ``resets`` only: the 1.0 checks after a bus reset, and in a copy
+       without the 20-mismatch limit the eight refused transfers after
+       ``hresetn`` (``got OKAY``)
+     - 38 of 40 seeds
+   * - ``hresp`` left high after an ERROR while the bus is idle
+     - ``registers`` only: ``ERROR response without its first cycle``
+     - ``hreadyout 1 hresp 1 with no transfer in its data phase``
+
+The case checks of ``registers`` (full queue, long table read, the
+cancelled transfer) and the first-cycle check after ``hresetn`` failed on a
+copy of the bench that ran the table rounds with no transform and no table
+writes, cancelled in the wrong cycle and started the first transfer one
+cycle late.
+
 Bus port bench
 --------------
 
@@ -480,6 +605,22 @@ a reset after it, ERROR only in a core reset's window and OKAY never while the
 core is in reset, no request to the core in reset, one read at a time, every
 read answered with its own word, and no transfer left hanging.
 
+Each seed also draws a share of 5 to 30 percent of refused transfers, half of
+them with a size other than a word at any offset and half a word at offset 1
+to 3. The first transfer after a bus reset, and the one in the cycle after the
+core release has crossed to ``hclk``, is refused half of the time. Refused
+transfers address words 8 to 15, which word transfers never use, so one that
+reaches the core is seen there. The bench checks the two cycles of each
+refused transfer's ERROR, ``hrdata`` zero during a refused read and after it
+until a later read ends, that no refused transfer ends with OKAY, and that a
+cycle with no transfer in its data phase is a zero-wait OKAY. In the second
+cycle of any ERROR the master cancels the transfer behind it one time in
+four. A line ``REFUSED`` after the result line counts the refused transfers
+that met a core reset or the four ``hclk`` cycles after it, a full write
+queue (the write before it waited), a read that waited for the core, the
+first cycle after a bus reset and the first cycle after the core release
+crossed.
+
 ``make bench-bus`` builds it with Verilator and runs 400 seeds; a seed
 without its result line counts as failed. Two mutants of the crossing's flush
 handshake were seen to fail it: without the write side's retry every seed
@@ -522,30 +663,43 @@ Mutants that survive
 --------------------
 
 These mutants of the sign-off draw survive every run of the cluster bench in
-the bench check of the four-lane design (``signoff run --only
-lock,design,bench,coverage,mutants``, mutants 18 and 110). They are the two
-survivors of run 05 (18 and 109 there), which had three lanes. The same run
-gave 98.2% of lines and 96.6% of branches, and caught 29 of 30 mutants of the
-whole draw and 19 of 20 in control logic.
+the bench check of release 1.1 (``signoff run`` with
+``signoff/vdsp_cluster_eco1.toml`` and ``--only
+lock,design,bench,coverage,mutants``, mutants 18 and 111). They are the two
+survivors of release 1.0 (18 and 110 there). The run gave 97.7% of lines and
+96.3% of branches, and caught 29 of 30 mutants of the whole draw and 19 of 20
+in control logic.
 
 - A synchronizer flop of bit 0 of the answer crossing's read pointer clocked
   on the falling ``clk`` edge, mutant 18, which changes nothing that the
   specification constrains at the ports (``sync_cell``, ``g_pointer_sync[0]`` of
   ``u_answer_fifo``). The synchronized read pointer feeds only the crossing's
-  full flag. The bus port keeps at most one read with the core, so the
-  four-entry answer crossing never holds more than one answer and is never
-  full, and seeing the pointer half a cycle early changes no output.
+  full flag. The bus port keeps at most one read with the core, and a refused
+  read never reaches it, so the four-entry answer crossing never holds more
+  than one answer and is never full, and seeing the pointer half a cycle
+  early changes no output.
 - ``~read_reset_sync`` inverted in the answer crossing's ``both_reset_write``
-  (``cdc_fifo``), mutant 110. The cluster bench does not reach it: its
-  synchronizers never resolve late. A trial run of 32 bus and core resets 0
-  to 15 ``hclk`` cycles apart, either first, with a table read in flight, did
-  not catch it either (``resets``, seeds 1 and 4), so it was not kept. The
-  bus port bench kills it (``make bench-bus``: 106 of 400 seeds failed in
-  run 05, the first with a read answered with another word's data), so the
-  crossing is covered, but the sign-off command's mutant check runs the
-  cluster bench only and still counts it as a survivor.
+  (``cdc_fifo``), mutant 111. The write side of the answer crossing is then
+  forced while the core alone is in reset instead of while both domains are.
+  After a core reset the crossing's flush ends after the release instead of
+  during the reset, and its write side opens a few ``hclk`` cycles later. An
+  answer left in the crossing by the reset is still cleared before the first
+  read after the release can take it, because that read is taken only once
+  the release has passed the bus port's synchronizer, which is as deep as the
+  one that restarts the flush. What remains is a longer first read after a
+  core reset, which the specification does not bound. A trial of 24
+  overlapping bus and core resets, either first, with a table read in flight
+  (``resets``, seeds 1 to 4) did not catch it and was not kept. The bus port
+  bench does not catch it either, 0 of 400 seeds with the change in
+  ``u_answer_fifo`` alone, with the bench of release 1.0 as with this one.
+  The 106 of 400 seeds that release 1.0 reported came from the change made
+  in the ``cdc_fifo`` module, which also changes the request crossing, where
+  a bus reset alone then leaves a late answer for the next read.
 
 The lines that the same run left uncovered include four branches of the
 two-pass multiply (``chain_slip_v`` in ``slot_pipe`` and ``second_pass_s4`` in
 ``vdsp_cluster``), which only a three-lane build can take. ``make
-bench-lanes3`` runs them, but outside the sign-off command's coverage.
+bench-lanes3`` runs them, but outside the sign-off command's coverage. In the
+bus port, a write that still waits for room when a reset drops the queue is
+not reached, and the last ``else`` of the data phase can't be, because
+``hreadyout`` is low only in an ERROR or in a write or read that waits.
diff --git a/tb/bus_port/bus_flush_tb.sv b/tb/bus_port/bus_flush_tb.sv
index a945f8b..5af7fc7 100644
--- a/tb/bus_port/bus_flush_tb.sv
+++ b/tb/bus_port/bus_flush_tb.sv
@@ -7,6 +7,7 @@ module bus_flush_tb;
     localparam int OKAY = 1;
     localparam int ERROR = 2;
     localparam int ABORTED = 3;
+    localparam int CANCELLED = 4;
 
     // SETTINGS
     int mode;               // 0 mixed, 1 short core reset after each bus reset, 2 core resets only,
@@ -16,6 +17,7 @@ module bus_flush_tb;
     int resets_wanted;
     int ready_percent;
     int busy_percent;
+    int refuse_percent;
     bit settled = 1'b0;
 
     // SIGNALS
@@ -27,6 +29,7 @@ module bus_flush_tb;
 
     logic        htrans1 = 1'b0;
     logic [31:0] haddr = '0;
+    logic [2:0]  hsize = 3'd2;
     logic        hwrite = 1'b0;
     logic [31:0] hwdata = '0;
     logic        hreadyout;
@@ -56,7 +59,7 @@ module bus_flush_tb;
         .haddr      (haddr),
         .htrans     ({htrans1, 1'b0}),
         .hwrite     (hwrite),
-        .hsize      (3'd2),
+        .hsize      (hsize),
         .hburst     (3'd0),
         .hprot      (4'd3),
         .hwdata     (hwdata),
@@ -79,6 +82,9 @@ module bus_flush_tb;
     // RECORDS
     typedef struct {
         bit     write;
+        bit     refused;     // not an aligned word, at word 8 to 15
+        int     size;
+        int     offset;
         int     addr;
         int     tag;         // write data, unique and rising in bus order
         longint taken;       // edge that sampled the address phase
@@ -131,8 +137,9 @@ module bus_flush_tb;
         end
         ready_percent = $urandom_range(20, 90);
         busy_percent = $urandom_range(40, 95);
-        $display("SETUP mode %0d clk %0d ps hclk %0d ps ready %0d%% busy %0d%%",
-                 mode, clk_period, hclk_period, ready_percent, busy_percent);
+        refuse_percent = $urandom_range(5, 30);
+        $display("SETUP mode %0d clk %0d ps hclk %0d ps ready %0d%% busy %0d%% refused %0d%%",
+                 mode, clk_period, hclk_period, ready_percent, busy_percent, refuse_percent);
         settled = 1'b1;
         fork
             begin
@@ -173,6 +180,9 @@ module bus_flush_tb;
             end
         end else begin
             in_episode = 1'b0;
+            if (req_valid && req_ready && req_addr >= 8) begin
+                fail($sformatf("a refused transfer reached the core (word %0d, write %b)", req_addr, req_write));
+            end
             if (req_valid && req_ready) begin
                 if (req_write) begin
                     applied_tag.push_back(req_wdata);
@@ -215,12 +225,33 @@ module bus_flush_tb;
     bit   stopping = 1'b0;
     bit   quiet = 1'b0;
     int   waited = 0;
+    int   data_cycles = 0;
+    bit   rdata_cleared = 1'b0;  // a refused read set hrdata to zero and no read has ended since
+    bit   cancel = 1'b0;
+    bit   core_up_before = 1'b0;
+    bit   core_up_rose = 1'b0;
     longint edge_time;
-
-    task automatic new_transfer(bit write);
+    int   refused_behind_full = 0;
+    int   refused_behind_read = 0;
+    int   refused_after_bus_reset = 0;
+    int   refused_after_core_release = 0;
+    int   cancelled = 0;
+
+    // Refused transfers use words 8 to 15, so that one reaching the core is seen there.
+    task automatic new_transfer(bit write, bit refused);
         transfer_t item;
         item.write = write;
-        item.addr = $urandom_range(0, 7);
+        item.refused = refused;
+        item.size = 2;
+        item.offset = 0;
+        if (refused && $urandom_range(1) == 0) begin
+            item.size = $urandom_range(0, 6);
+            item.size += (item.size >= 2);
+            item.offset = $urandom_range(0, 3);
+        end else if (refused) begin
+            item.offset = $urandom_range(1, 3);
+        end
+        item.addr = refused ? $urandom_range(8, 15) : $urandom_range(0, 7);
         item.tag = write ? next_tag : 0;
         item.taken = -1;
         item.ended = -1;
@@ -244,6 +275,7 @@ module bus_flush_tb;
 
             // What the edge did
             if (reset_sampled) begin
+                rdata_cleared = 1'b0;
                 if (data_item >= 0) begin
                     transfers[data_item].outcome = ABORTED;
                 end
@@ -256,26 +288,46 @@ module bus_flush_tb;
                     bus_resets.push_back(edge_time);
                     last_bus_reset = edge_time;
                 end
-            end else if (ready_seen) begin
-                if (data_item >= 0) begin
-                    transfers[data_item].ended = edge_time;
-                    transfers[data_item].outcome = resp_seen ? ERROR : OKAY;
-                    transfers[data_item].rdata = rdata_seen;
-                end
-                data_item = address_item;
-                address_item = -1;
-                if (data_item >= 0) begin
-                    transfers[data_item].taken = edge_time;
-                end
-                waited = 0;
             end else begin
-                waited++;
-                if (waited > 3000) begin
-                    fail("a transfer hangs for 3000 hclk cycles");
-                    $finish;
+                check_cycle();
+                if (ready_seen) begin
+                    if (address_item >= 0 && transfers[address_item].refused) begin
+                        count_refused_take();
+                    end
+                    if (data_item >= 0) begin
+                        transfers[data_item].ended = edge_time;
+                        transfers[data_item].outcome = resp_seen ? ERROR : OKAY;
+                        transfers[data_item].rdata = rdata_seen;
+                    end
+                    data_item = address_item;
+                    address_item = -1;
+                    if (data_item >= 0) begin
+                        transfers[data_item].taken = edge_time;
+                        if (transfers[data_item].refused && !transfers[data_item].write) begin
+                            rdata_cleared = 1'b1;
+                        end
+                    end
+                    data_cycles = 0;
+                    waited = 0;
+                end else begin
+                    waited++;
+                    if (waited > 3000) begin
+                        fail("a transfer hangs for 3000 hclk cycles");
+                        $finish;
+                    end
                 end
             end
             reset_sampled_before = reset_sampled;
+            core_up_rose = dut.core_up && !core_up_before;
+            core_up_before = dut.core_up;
+
+            // AHB-Lite lets the master drop the next transfer in the second cycle of an ERROR.
+            cancel = !reset_sampled && !ready_seen && resp_seen && address_item >= 0 && $urandom_range(3) == 0;
+            if (cancel) begin
+                transfers[address_item].outcome = CANCELLED;
+                address_item = -1;
+                cancelled++;
+            end
 
             // Bus reset for the next edge
             reset_next = 1'b0;
@@ -295,14 +347,17 @@ module bus_flush_tb;
             hresetn <= !reset_next;
 
             // Next address phase, always in the first cycle after a release
-            if (address_item < 0 && !reset_next && !quiet) begin
+            if (address_item < 0 && !reset_next && !quiet && !cancel) begin
                 if (reset_sampled || $urandom_range(99) < busy_percent) begin
-                    new_transfer($urandom_range(99) < 75);
+                    new_transfer($urandom_range(99) < 75,
+                                 $urandom_range(99) < ((reset_sampled || core_up_rose) ? 50 : refuse_percent));
                 end
             end
 
             htrans1 <= (address_item >= 0);
-            haddr <= (address_item >= 0) ? 32'(transfers[address_item].addr) << 2 : $urandom;
+            haddr <= (address_item >= 0) ? (32'(transfers[address_item].addr) << 2) | 32'(transfers[address_item].offset)
+                                         : $urandom;
+            hsize <= (address_item >= 0) ? 3'(transfers[address_item].size) : 3'($urandom);
             hwrite <= (address_item >= 0) ? transfers[address_item].write : $urandom_range(1);
             hwdata <= (data_item >= 0 && transfers[data_item].write) ? transfers[data_item].tag : $urandom;
             ready_seen = hreadyout;
@@ -311,6 +366,50 @@ module bus_flush_tb;
         end
     end
 
+    // Checks of the cycle that just ended
+    task automatic check_cycle();
+        if (data_item >= 0 && transfers[data_item].refused) begin
+            data_cycles++;
+            if (data_cycles == 1 && (ready_seen || !resp_seen)) begin
+                fail($sformatf("refused transfer %0d: hreadyout %b hresp %b in the first cycle of its response",
+                               data_item, ready_seen, resp_seen));
+            end
+            if (data_cycles == 2 && (!ready_seen || !resp_seen)) begin
+                fail($sformatf("refused transfer %0d: hreadyout %b hresp %b in the second cycle of its response",
+                               data_item, ready_seen, resp_seen));
+            end
+            if (!transfers[data_item].write && rdata_seen != 0) begin
+                fail($sformatf("refused read %0d: hrdata %h in its response", data_item, rdata_seen));
+            end
+        end
+        if (rdata_cleared && rdata_seen != 0
+            && !(data_item >= 0 && !transfers[data_item].write && !transfers[data_item].refused && ready_seen)) begin
+            fail($sformatf("hrdata %h after a refused read, with no read ended since", rdata_seen));
+        end
+        if (data_item >= 0 && !transfers[data_item].write && !transfers[data_item].refused && ready_seen) begin
+            rdata_cleared = 1'b0;
+        end
+        if (data_item < 0 && (!ready_seen || resp_seen)) begin
+            fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ready_seen, resp_seen));
+        end
+    endtask
+
+    // What a refused transfer met when taken
+    task automatic count_refused_take();
+        if (data_item >= 0 && transfers[data_item].write && !transfers[data_item].refused && waited > 0 && !resp_seen) begin
+            refused_behind_full++;
+        end
+        if (data_item >= 0 && !transfers[data_item].write && !transfers[data_item].refused && !resp_seen) begin
+            refused_behind_read++;
+        end
+        if (reset_sampled_before) begin
+            refused_after_bus_reset++;
+        end
+        if (core_up_rose) begin
+            refused_after_core_release++;
+        end
+    endtask
+
     // CORE RESETS
     function automatic int pulse_length();
         int pick;
@@ -394,6 +493,8 @@ module bus_flush_tb;
         int     okay_reads = 0;
         int     error_count = 0;
         int     lost = 0;
+        int     refused_count = 0;
+        int     refused_in_core_reset = 0;
         int     short_episodes = 0;
         int     flush_episodes = 0;
         int     last_tag = 0;
@@ -444,6 +545,16 @@ module bus_flush_tb;
             if (item.outcome == PENDING) begin
                 fail($sformatf("transfer %0d never ended", t));
             end
+            if (item.refused) begin
+                if (item.outcome == OKAY) begin
+                    fail($sformatf("refused transfer %0d (hsize %0d, offset %0d) ended with OKAY", t, item.size, item.offset));
+                end
+                if (item.outcome == ERROR) begin
+                    refused_count++;
+                    refused_in_core_reset += core_reset_between(item.taken, item.taken + 1);
+                end
+                continue;
+            end
             if (item.outcome == ERROR) begin
                 bit allowed;
                 error_count++;
@@ -514,6 +625,9 @@ module bus_flush_tb;
         // fall while the core was in reset, and the latest ERROR address phase after
         // the core left reset
         foreach (transfers[t]) begin
+            if (transfers[t].refused) begin
+                continue;
+            end
             foreach (episodes[e]) begin
                 if (transfers[t].outcome == OKAY && transfers[t].taken >= episodes[e].first
                     && transfers[t].taken <= episodes[e].last) begin
@@ -540,6 +654,9 @@ module bus_flush_tb;
         $display("RESULT errors=%0d core_resets=%0d shorter_than_hclk=%0d during_bus_flush=%0d bus_resets=%0d okay_writes=%0d applied=%0d lost=%0d okay_reads=%0d error_responses=%0d okay_in_reset_after_fall=%0.2f error_after_leave=%0.2f",
                  errors, episodes.size(), short_episodes, flush_episodes, bus_resets.size(), okay_writes,
                  applied_tag.size(), lost, okay_reads, error_count, okay_in_reset, error_after);
+        $display("REFUSED total=%0d in_core_reset=%0d behind_full_queue=%0d behind_read=%0d first_after_bus_reset=%0d first_after_core_release=%0d cancelled_after_error=%0d",
+                 refused_count, refused_in_core_reset, refused_behind_full, refused_behind_read,
+                 refused_after_bus_reset, refused_after_core_release, cancelled);
     endtask
 
 endmodule
diff --git a/tb/vdsp_bus_item.sv b/tb/vdsp_bus_item.sv
index e9d7835..e09127c 100644
--- a/tb/vdsp_bus_item.sv
+++ b/tb/vdsp_bus_item.sv
@@ -14,6 +14,8 @@ class vdsp_bus_item;
   logic [31:0] mask;
   bit          no_wait;               // data phase must take one cycle
   int          other_wait;            // wait states of the other slave
+  bit          cancel_on_error;       // turn the address phase to IDLE in an ERROR's second cycle
+  bit          cancelled;
 
   expect_t     expect_resp;
   bit          resp_error;
@@ -36,6 +38,8 @@ class vdsp_bus_item;
     mask = '1;
     no_wait = 0;
     other_wait = 0;
+    cancel_on_error = 0;
+    cancelled = 0;
     expect_resp = EITHER;
     resp_error = 0;
     error_first = 0;
@@ -46,4 +50,9 @@ class vdsp_bus_item;
     done_time = 0;
     tag = "";
   endfunction
+
+  // Only an aligned word is served.
+  function bit refused();
+    return (kind == WRITE || kind == READ) && (size != 2 || addr[1:0] != 2'b00);
+  endfunction
 endclass
diff --git a/tb/vdsp_tb.sv b/tb/vdsp_tb.sv
index f0b701e..6642b6b 100644
--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -86,6 +86,7 @@ module vdsp_tb;
   int        beats_total;
   int        bus_transfers;
   int        bus_errors;
+  int        bus_refused;              // transfers that were not aligned words
   int        core_resets;
   int        bus_resets;
   int        buffer_entries;           // edges at which a bank write entered the write buffer
@@ -118,8 +119,8 @@ module vdsp_tb;
   endfunction
 
   function automatic void finish_run();
-    $display("bundles %0d, input beats %0d, output beats %0d, bus transfers %0d with %0d ERROR, core resets %0d, bus resets %0d",
-             model.accepted, beats_total, out_beats, bus_transfers, bus_errors, core_resets, bus_resets);
+    $display("bundles %0d, input beats %0d, output beats %0d, bus transfers %0d with %0d ERROR (%0d refused), core resets %0d, bus resets %0d",
+             model.accepted, beats_total, out_beats, bus_transfers, bus_errors, bus_refused, core_resets, bus_resets);
     if (!model.lanes3)
       $display("cycles after a VMUL or VMULC with bundle_ready due high: %0d", multiply_followers);
     if (errors == 0) begin
@@ -295,6 +296,8 @@ module vdsp_tb;
   bit           other_ready;
   int           other_wait_left;
   bit           bus_probe_in_reset;   // offer a write to CONFIG while hresetn is low
+  bit           hrdata_cleared;       // a refused read set hrdata to zero and no read has ended since
+  bit           stream_stop;
   logic [31:0]  config_expect;
   logic [31:0]  frame_expect;
 
@@ -816,14 +819,19 @@ module vdsp_tb;
 
   assign hready = bus_owner_dut ? hreadyout : other_ready;
 
-  function automatic vdsp_bus_item bus_put(vdsp_bus_item::kind_t kind, logic [31:0] addr, logic [31:0] data = 0);
+  function automatic vdsp_bus_item bus_put(vdsp_bus_item::kind_t kind, logic [31:0] addr, logic [31:0] data = 0,
+                                           int size = 2);
     vdsp_bus_item item = new(kind, addr, data);
+    item.size = size;
     bus_queue.push_back(item);
     return item;
   endfunction
 
-  function automatic vdsp_bus_item bus_write(logic [31:0] addr, logic [31:0] data);
-    vdsp_bus_item item = bus_put(vdsp_bus_item::WRITE, addr, data);
+  // A refused write changes nothing, so it leaves the expected register values alone.
+  function automatic vdsp_bus_item bus_write(logic [31:0] addr, logic [31:0] data, int size = 2);
+    vdsp_bus_item item = bus_put(vdsp_bus_item::WRITE, addr, data, size);
+    if (item.refused())
+      return item;
     case (addr[10:0])
       11'h004: begin
         config_expect = data & 32'h7;
@@ -847,6 +855,30 @@ module vdsp_tb;
     return item;
   endfunction
 
+  // hsize values other than a word
+  function automatic int other_size(int k);
+    return (k < 2) ? k : k + 1;
+  endfunction
+
+  // Random refused shape: a size other than a word at any offset, or a word at offset 1 to 3
+  function automatic vdsp_bus_item bus_refuse(vdsp_bus_item::kind_t kind, logic [31:0] word_addr,
+                                              logic [31:0] data = 0);
+    int         size;
+    logic [1:0] offset;
+    if (rand_below(2) == 0) begin
+      size = other_size(rand_below(7));
+      offset = 2'(rand_below(4));
+    end else begin
+      size = 2;
+      offset = 2'(1 + rand_below(3));
+    end
+    return bus_put(kind, word_addr | 32'(offset), data, size);
+  endfunction
+
+  function automatic vdsp_bus_item::kind_t read_or_write();
+    return (rand_below(2) == 0) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE;
+  endfunction
+
   task automatic bus_wait(vdsp_bus_item item);
     while (!item.done)
       @(posedge hclk);
@@ -899,6 +931,20 @@ module vdsp_tb;
       bus_transfers++;
       bus_errors += item.resp_error;
     end
+
+    // refused transfer, in or out of core reset
+    if (item.refused()) begin
+      bus_refused++;
+      item.expect_resp = vdsp_bus_item::ERROR_ONLY;
+      if (!item.resp_error)
+        fail($sformatf("refused %s at %h (hsize %0d) got OKAY", item.kind.name(), item.addr, item.size));
+      else if (item.wait_cycles != 1)
+        fail($sformatf("refused %s at %h (hsize %0d) had %0d cycles with hreadyout low, expected 1",
+                       item.kind.name(), item.addr, item.size, item.wait_cycles));
+      if (item.kind == vdsp_bus_item::READ && item.data !== 32'h0)
+        fail($sformatf("refused READ at %h (hsize %0d) ended with hrdata %h", item.addr, item.size, item.data));
+      return;
+    end
     // rst_n may have fallen between the sample point and the address phase, so the response is
     // judged once the transfer has ended.
     if (item.kind == vdsp_bus_item::WRITE || item.kind == vdsp_bus_item::READ)
@@ -928,6 +974,7 @@ module vdsp_tb;
       if (bus_low_samples > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
         fail($sformatf("bus outputs in reset: hreadyout %b, hresp %b, hrdata %h", hreadyout, hresp, hrdata));
       bus_low_samples++;
+      hrdata_cleared = 0;
       if (bus_address != null) begin
         bus_address.aborted = 1;
         bus_address.done = 1;
@@ -959,6 +1006,9 @@ module vdsp_tb;
         if (bus_data.error_first)
           fail("ERROR response ended with hreadyout low");
       end
+      if (bus_data.refused() && bus_data.kind == vdsp_bus_item::READ && hrdata !== 32'h0)
+        fail($sformatf("refused READ at %h (hsize %0d): hrdata %h in its response", bus_data.addr, bus_data.size,
+                       hrdata));
       if (!hreadyout) begin
         bus_data.wait_cycles++;
         if (bus_data.wait_cycles > 4000) begin
@@ -968,13 +1018,24 @@ module vdsp_tb;
       end
     end
 
+    // hrdata after a refused read
+    if (hrdata_cleared && hrdata !== 32'h0
+        && !(bus_data != null && bus_data.kind == vdsp_bus_item::READ && !bus_data.refused() && hreadyout))
+      fail($sformatf("hrdata %h after a refused read, with no read ended since", hrdata));
+
     if (hready) begin
-      if (bus_data != null)
+      if (bus_data != null) begin
         bus_complete(bus_data);
+        if (bus_data.kind == vdsp_bus_item::READ && !bus_data.refused())
+          hrdata_cleared = 0;
+      end
       bus_data = bus_address;
       bus_address = null;
-      if (bus_data != null)
+      if (bus_data != null) begin
         bus_data.address_time = $realtime + 0.1 * hperiod;
+        if (bus_data.kind == vdsp_bus_item::READ && bus_data.refused())
+          hrdata_cleared = 1;
+      end
     end
   endtask
 
@@ -997,7 +1058,7 @@ module vdsp_tb;
       htrans = bus_probe_in_reset ? 2'b10 : 2'b00;
       haddr = REG_CONFIG;
       hwrite = 1;
-      hsize = 3'd2;
+      hsize = 3'(rand32());
       hwdata = 32'h0000_0006;
       return;
     end
@@ -1012,6 +1073,13 @@ module vdsp_tb;
       end
     end
 
+    // AHB-Lite lets the master cancel the next transfer in the second cycle of an ERROR.
+    if (bus_address != null && bus_address.cancel_on_error && bus_data != null && bus_data.error_first
+        && !bus_data.resp_error) begin
+      bus_address.kind = vdsp_bus_item::IDLE;
+      bus_address.cancelled = 1;
+    end
+
     hburst = rand32() & 3'h7;
     hprot = rand32() & 4'hF;
     if (bus_address == null) begin
@@ -1019,7 +1087,7 @@ module vdsp_tb;
       htrans = 2'b00;
       haddr = rand_word();
       hwrite = rand32() & 1;
-      hsize = 3'd2;
+      hsize = 3'(rand32());
     end else begin
       case (bus_address.kind)
         vdsp_bus_item::WRITE, vdsp_bus_item::READ: begin
@@ -1029,7 +1097,7 @@ module vdsp_tb;
         end
         vdsp_bus_item::IDLE: begin
           hsel = 1;
-          htrans = 2'b00;
+          htrans = bus_address.cancelled ? 2'b00 : 2'(rand32() & 1);
           hwrite = 1;
         end
         default: begin
@@ -1101,8 +1169,9 @@ module vdsp_tb;
       @(posedge clk);
   endtask
 
-  task automatic bus_reset_pulse(int low_cycles, bit at_random_phase);
-    @(posedge hclk);
+  task automatic bus_reset_pulse(int low_cycles, bit at_random_phase, bit this_cycle = 0);
+    if (!this_cycle)
+      @(posedge hclk);
     if (at_random_phase)
       #((0.3 + 0.5 * rand_below(1000) / 1000.0) * hperiod);
     else
@@ -2352,6 +2421,172 @@ module vdsp_tb;
     check_status("missing tlast");
   endtask
 
+  // REFUSED TRANSFERS
+  // The ID read leaves hrdata non-zero, so that the refused read has to clear it.
+  task automatic refused_shape_case(logic [31:0] place, logic [31:0] mask, int size, int offset, bit read_first);
+    logic [31:0]  value = rand_word();
+    logic [31:0]  later = rand_word();
+    vdsp_bus_item item;
+
+    void'(bus_check(REG_ID, ID_VALUE));
+    void'(bus_write(place, value));
+    if (read_first)
+      void'(bus_put(vdsp_bus_item::READ, place + offset, 0, size));
+    void'(bus_put(vdsp_bus_item::WRITE, place + offset, ~value, size));
+    if (!read_first)
+      void'(bus_put(vdsp_bus_item::READ, place + offset, 0, size));
+    void'(bus_check(place, value, mask));
+    void'(bus_put(read_or_write(), place + offset, ~later, size));
+    item = bus_write(place, later);
+    item.no_wait = 1;
+    void'(bus_check(place, later, mask));
+  endtask
+
+  task automatic refused_shapes();
+    logic [31:0] places[3];
+    logic [31:0] masks[3];
+    int          row = rand_below(256);
+
+    places = '{REG_CONFIG, REG_FRAME, REG_TWIDDLE + 4 * row};
+    masks = '{32'h7, 32'h1FF, 32'hFFFF_FFFF};
+    for (int shape = 0; shape < 10; shape++)
+      foreach (places[p])
+        if (shape < 7)
+          refused_shape_case(places[p], masks[p], other_size(shape), 0, (shape + p) % 2);
+        else
+          refused_shape_case(places[p], masks[p], 2, shape - 6, (shape + p) % 2);
+    for (int k = 0; k < 16; k++)
+      refused_shape_case(places[k % 3], masks[k % 3], other_size(rand_below(7)), 1 + rand_below(3), k % 2);
+    bus_sync();
+  endtask
+
+  task automatic refused_idle_and_cancel();
+    logic [31:0]  value;
+    vdsp_bus_item item;
+
+    // cancelled after ERROR
+    for (int k = 0; k < 4; k++) begin
+      value = rand_word();
+      void'(bus_write(REG_FRAME, value));
+      void'(bus_refuse(read_or_write(), REG_FRAME, ~value));
+      item = bus_put((k % 2) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE, REG_FRAME, ~value);
+      item.cancel_on_error = 1;
+      void'(bus_check(REG_FRAME, value, 32'h1FF));
+      bus_sync();
+      if (!item.cancelled)
+        fail("the transfer behind a refused one was not cancelled: no ERROR first cycle seen");
+    end
+
+    // IDLE and BUSY of every shape
+    for (int size = 0; size < 8; size++)
+      for (int offset = 0; offset < 4; offset++) begin
+        item = bus_put(vdsp_bus_item::IDLE, REG_CONFIG + offset, 0, size);
+        item.idle_before = rand_below(2);
+      end
+    void'(bus_check(REG_CONFIG, config_expect, 32'h7));
+
+    // address phase held by another slave
+    for (int k = 0; k < 6; k++) begin
+      value = rand_word();
+      void'(bus_write(REG_CONFIG, value));
+      item = bus_put(vdsp_bus_item::OTHER, 32'h1000_0000 + k, 0, other_size(rand_below(7)));
+      item.other_wait = 1 + rand_below(4);
+      void'(bus_refuse(read_or_write(), REG_CONFIG, ~value));
+      void'(bus_check(REG_CONFIG, value, 32'h7));
+    end
+    bus_sync();
+  endtask
+
+  task automatic refused_mix(int count);
+    logic [31:0]  places[4];
+    logic [31:0]  masks[4];
+    logic [31:0]  expected[4];
+    vdsp_bus_item item;
+
+    places = '{REG_CONFIG, REG_FRAME, REG_TWIDDLE + 4 * rand_below(256), 32'h010};
+    masks = '{32'h7, 32'h1FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+    expected = '{0, 0, 0, 0};
+    for (int p = 0; p < 3; p++) begin
+      expected[p] = rand_word();
+      void'(bus_write(places[p], expected[p]));
+    end
+    for (int k = 0; k < count; k++) begin
+      int          p = rand_below(4);
+      logic [31:0] alias_addr = places[p] | ((rand_below(4) == 0) ? rand_word() & 32'hFFFF_F800 : 32'h0);
+      case (rand_below(5))
+        0: begin
+          item = bus_write(alias_addr, rand_word());
+          if (p < 3)
+            expected[p] = item.data;
+        end
+        1: item = bus_check(alias_addr, expected[p], masks[p]);
+        2: item = bus_put(vdsp_bus_item::IDLE, alias_addr | 32'(rand_below(4)), 0, rand_below(8));
+        default: item = bus_refuse(read_or_write(), alias_addr, rand_word());
+      endcase
+      item.idle_before = (rand_below(3) == 0) ? 1 + rand_below(2) : 0;
+    end
+    for (int p = 0; p < 4; p++)
+      void'(bus_check(places[p], expected[p], masks[p]));
+    bus_sync();
+  endtask
+
+  // During a transform a table write waits for a cycle with no twiddle read, so table writes
+  // fill the write queue and a table read waits. Each table write rewrites the word that the
+  // table holds, so the transform sees the same table either way. In the first stages the
+  // twiddle banks have idle cycles, so the later rounds give the long waits.
+  task automatic refused_behind_waits();
+    int           rows[10];
+    logic [31:0]  frames[2];
+    vdsp_bus_item last_write;
+    vdsp_bus_item table_read;
+    int           full_seen = 0;
+    int           longest_read = 0;
+
+    load_twiddle();
+    queue_transform(0);
+    for (int round = 0; round < 4; round++) begin
+      while (fft_count < 60 + 512 * round)
+        @(posedge clk);
+      foreach (rows[k])
+        rows[k] = rand_below(256);
+      frames[0] = rand_word();
+      frames[1] = rand_word();
+      for (int k = 0; k < 8; k++)
+        void'(bus_write(REG_TWIDDLE + 4 * rows[k], model.table_word[rows[k]]));
+      void'(bus_write(REG_FRAME, frames[0]));
+      void'(bus_write(REG_TWIDDLE + 4 * rows[8], model.table_word[rows[8]]));
+      last_write = bus_write(REG_FRAME, frames[1]);
+      void'(bus_refuse(read_or_write(), REG_FRAME, ~frames[1]));
+      table_read = bus_check(REG_TWIDDLE + 4 * rows[9], model.table_word[rows[9]]);
+      void'(bus_refuse(read_or_write(), REG_TWIDDLE + 4 * rows[9], ~model.table_word[rows[9]]));
+      void'(bus_check(REG_FRAME, frames[1], 32'h1FF));
+      void'(bus_check(REG_TWIDDLE + 4 * rows[9], model.table_word[rows[9]]));
+      bus_sync();
+      full_seen += (last_write.wait_cycles > 0);
+      longest_read = (table_read.wait_cycles > longest_read) ? table_read.wait_cycles : longest_read;
+    end
+    if (full_seen == 0)
+      fail("no write before a refused transfer found the write queue full");
+    if (longest_read < 16)
+      fail($sformatf("the longest table read in a transform waited %0d cycles, no longer than outside one", longest_read));
+    $display("refused transfers: %0d of 4 behind a write that waited for a full queue, longest table read before one %0d cycles",
+             full_seen, longest_read);
+    wait_transform();
+    void'(bus_write(REG_FRAME, 511));
+    bus_sync();
+  endtask
+
+  task automatic refused_transfers();
+    int refused_before = bus_refused;
+    refused_shapes();
+    refused_idle_and_cancel();
+    refused_mix(300);
+    refused_behind_waits();
+    void'(bus_write(REG_CONFIG, 0));
+    bus_sync();
+    $display("registers: %0d refused transfers", bus_refused - refused_before);
+  endtask
+
   task automatic test_registers();
     logic [31:0]  words[256];
     vdsp_bus_item item;
@@ -2390,10 +2625,9 @@ module vdsp_tb;
     bus_sync();
 
     // narrow write and IDLE with hsel
-    item = bus_write(REG_CONFIG, 32'h6);
-    item.size = 0;
+    item = bus_write(REG_CONFIG, 32'h6, other_size(rand_below(7)));
     item = bus_put(vdsp_bus_item::IDLE, REG_CONFIG);
-    void'(bus_check(REG_CONFIG, 6, 32'h7));
+    void'(bus_check(REG_CONFIG, config_expect, 32'h7));
     bus_sync();
 
     // table
@@ -2448,6 +2682,8 @@ module vdsp_tb;
     init_memory(16);
     provoke_underrun(8);
     check_status("underrun");
+    void'(bus_refuse(vdsp_bus_item::WRITE, REG_STATUS, 32'hFFFF_FFFF));
+    check_status("underrun after a refused write of ones");
     clear_status(STATUS_UNDERRUN);
     provoke_overrun(0);
     check_status("overrun");
@@ -2459,6 +2695,9 @@ module vdsp_tb;
     bus_sync();
     tlast_error_expected = 0;
     check_status("registers");
+
+    refused_transfers();
+    check_status("registers after refused transfers");
   endtask
 
   task automatic test_ready();
@@ -2631,6 +2870,7 @@ module vdsp_tb;
     while (!rst_n) begin
       item = bus_put(vdsp_bus_item::WRITE, 32'h010, 5);
       item = bus_put(vdsp_bus_item::READ, REG_ID);
+      item = bus_refuse(read_or_write(), REG_CONFIG, 32'h0000_0007);
       bus_wait(item);
     end
   endtask
@@ -2693,6 +2933,103 @@ module vdsp_tb;
     wait_quiet();
   endtask
 
+  // Bus traffic until stream_stop
+  task automatic refused_stream(bit mixed);
+    vdsp_bus_item item;
+    while (!stream_stop) begin
+      if (bus_queue.size() < 2) begin
+        case (mixed ? rand_below(4) : 0)
+          0, 1: item = bus_refuse(read_or_write(), (rand_below(2) == 0) ? REG_CONFIG : REG_FRAME, 32'h0000_0006);
+          2: item = bus_put(vdsp_bus_item::WRITE, 32'h010, rand_word());
+          default: item = bus_check(REG_ID, ID_VALUE);
+        endcase
+        item.idle_before = (rand_below(4) == 0) ? 1 : 0;
+      end
+      @(posedge hclk);
+    end
+  endtask
+
+  task automatic wait_data_phase(vdsp_bus_item item);
+    while (bus_data != item && !item.done)
+      @(posedge hclk);
+  endtask
+
+  task automatic refused_resets();
+    logic [31:0]  value;
+    logic [31:0]  row_value;
+    vdsp_bus_item item;
+    vdsp_bus_item first;
+    realtime      released;
+    int           row = 10 + rand_below(80);
+    int           refused_before = bus_refused;
+
+    init_memory(64);
+    row_value = rand_word();
+    void'(bus_write(REG_TWIDDLE + 4 * row, row_value));
+    bus_sync();
+
+    // hresetn in a refused transfer's response
+    for (int rep = 0; rep < 8; rep++) begin
+      value = rand_word() & 32'h7;
+      void'(bus_write(REG_CONFIG, value));
+      bus_sync();
+      random_traffic(40);
+      for (int k = 0; k < 4; k++) begin
+        void'(bus_refuse(read_or_write(), REG_CONFIG, ~value));
+        void'(bus_put(vdsp_bus_item::WRITE, 32'h010, rand_word()));
+        void'(bus_check(REG_ID, ID_VALUE));
+      end
+      item = bus_refuse(read_or_write(), REG_TWIDDLE + 4 * row, ~row_value);
+      wait_data_phase(item);
+      repeat (rep % 2)
+        @(posedge hclk);
+      bus_probe_in_reset = 1;
+      bus_reset_pulse(1 + rand_below(3), 1, 1);
+      released = $realtime;
+      bus_queue.delete();
+      first = bus_refuse((rep % 4 < 2) ? vdsp_bus_item::READ : vdsp_bus_item::WRITE, REG_CONFIG, ~value);
+      void'(bus_check(REG_CONFIG, value, 32'h7));
+      void'(bus_check(REG_TWIDDLE + 4 * row, row_value));
+      bus_probe_in_reset = 0;
+      bus_sync();
+      if (!first.done || first.aborted || first.address_time - released > hperiod)
+        fail("refused transfer not taken in the first cycle after hresetn rose");
+      wait_quiet();
+    end
+
+    // rst_n in a refused transfer's response, traffic across the release
+    for (int rep = 0; rep < 8; rep++) begin
+      random_traffic(60);
+      wait_cycles(10 + rand_below(20));
+      item = bus_refuse(read_or_write(), REG_TWIDDLE + 4 * row, ~row_value);
+      wait_data_phase(item);
+      repeat (rep % 2)
+        @(posedge hclk);
+      stream_stop = 0;
+      fork
+        refused_stream(rep >= 4);
+      join_none
+      core_reset_assert();
+      flush_bundles();
+      flush_beats();
+      if (!item.done || !item.resp_error)
+        fail("refused transfer with rst_n falling in its response did not end with ERROR");
+      core_reset_release(2 + rand_below(10));
+      wait_release_window();
+      repeat (8)
+        @(posedge hclk);
+      stream_stop = 1;
+      bus_sync();
+      void'(bus_check(REG_CONFIG, 0, 32'h7));
+      void'(bus_check(REG_FRAME, 511, 32'h1FF));
+      void'(bus_check(REG_TWIDDLE + 4 * row, row_value));
+      bus_sync();
+      wait_quiet();
+      in_queue_position = in_position;
+    end
+    $display("resets: %0d refused transfers around resets", bus_refused - refused_before);
+  endtask
+
   task automatic test_resets();
     int           first;
     vdsp_bus_item early_write;
@@ -2916,6 +3253,7 @@ module vdsp_tb;
       void'(bus_check(REG_TWIDDLE + 4 * 121, read_words[1]));
       bus_sync();
     end
+    refused_resets();
     void'(bus_write(REG_CONFIG, 0));
     bus_sync();
     check_status("resets");
@@ -3595,6 +3933,7 @@ module vdsp_tb;
     beats_total = 0;
     bus_transfers = 0;
     bus_errors = 0;
+    bus_refused = 0;
     core_resets = 0;
     bus_resets = 0;
     buffer_entries = 0;
@@ -3642,6 +3981,8 @@ module vdsp_tb;
     other_ready = 1;
     other_wait_left = 0;
     bus_probe_in_reset = 0;
+    hrdata_cleared = 0;
+    stream_stop = 0;
     reference_name = "";
     rst_n = 0;
     hresetn = 0;
