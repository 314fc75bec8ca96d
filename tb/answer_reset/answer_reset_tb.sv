// Power-up of both resets in either order, with bus transfers from the first cycle after the bus release.
`timescale 1ps/1ps

module answer_reset_tb;

    localparam int PENDING = 0;
    localparam int OKAY = 1;
    localparam int ERROR = 2;

    localparam int CORE_FIRST = 0;         // bus released 0 to 12 hclk cycles after rst_n
    localparam int BUS_FIRST = 1;          // rst_n released 0 to 40 hclk cycles after the bus
    localparam int CORE_FIRST_LONG = 2;    // bus released 12 to 200 hclk cycles after rst_n
    localparam int TOGETHER = 3;           // both within one clk period

    localparam int WORD_ID = 0;
    localparam int WORD_CONFIG = 1;
    localparam int WORD_STATUS = 2;
    localparam int WORD_FRAME = 3;
    localparam int WORD_UNMAPPED = 4;      // words 4 to 255 end with ERROR
    localparam int WORD_TABLE = 256;
    localparam logic [31:0] ID_VALUE = 32'h5644_5350;

    // A transfer still waiting after this many hclk cycles is taken never to end. With
    // no transform running nothing in the core delays an answer, so a read waits for the
    // two crossings alone, some ten to fifteen cycles.
    localparam int HANG_CYCLES = 1000;
    localparam longint RUN_LIMIT = 20_000_000;   // ps
    localparam int EDGE_MARGIN = 100;       // rst_n changes at least this far from a clk edge

    // SETTINGS
    int          seed;
    int          mode;
    int          clk_period = 1250;
    int          hclk_period;
    int          clk_start;
    int          hclk_start;
    int          hold_cycles;
    int          release_gap;
    int          wanted_after_window;
    int unsigned random_state;
    bit          settled = 1'b0;

    // SIGNALS
    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         htrans1 = 1'b0;
    logic [31:0]  haddr = '0;
    logic         hwrite = 1'b0;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic         bundle_ready;
    logic         s_axis_tready;
    logic         m_axis_tvalid;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic [7:0]   scan_out;

    // DESIGN
    // The core ports are idle, so nothing delays the core's answers.
    vdsp_cluster dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .bundle_valid  (1'b0),
        .bundle_data   (192'd0),
        .bundle_ready  (bundle_ready),
        .s_axis_tvalid (1'b0),
        .s_axis_tdata  (128'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (1'b1),
        .haddr         (haddr),
        .htrans        ({htrans1, 1'b0}),
        .hwrite        (hwrite),
        .hsize         (3'b010),
        .hburst        (3'b000),
        .hprot         (4'b0011),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hreadyout     (hreadyout),
        .hrdata        (hrdata),
        .hresp         (hresp),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // RECORDS
    typedef struct {
        bit          write;
        int          word;
        logic [31:0] wdata;
        longint      taken;       // edge that ended the address phase
        longint      ended;
        int          outcome;
        int          waited;      // hclk cycles with hreadyout low in the data phase
    } transfer_t;

    transfer_t   transfers [$];
    logic [31:0] possible [int][$];     // values a read of the word may return
    bit          table_known [int];     // a table word with a certain write
    int          errors = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // The stimulus draws from its own generator, so that a seed drives the same
    // transfers in the four-state and the two-state simulation.
    function automatic int unsigned draw();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int draw_range(int low, int high);
        return low + int'(draw() % (high - low + 1));
    endfunction

    // CLOCKS
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("mode=%d", mode)) begin
            mode = seed % 4;
        end
        random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
        void'(draw());
        hclk_period = 2 * draw_range(1252, 1259);
        clk_start = draw_range(1, clk_period);
        hclk_start = draw_range(1, hclk_period);
        hold_cycles = draw_range(8, 40);
        case (mode)
            CORE_FIRST: release_gap = draw_range(0, 12);
            BUS_FIRST: release_gap = draw_range(0, 40);
            CORE_FIRST_LONG: release_gap = draw_range(12, 200);
            default: release_gap = 0;
        endcase
        wanted_after_window = 32;
        $display("SETUP seed %0d mode %0d clk %0d ps hclk %0d ps both resets %0d hclk cycles, release gap %0d hclk cycles",
                 seed, mode, clk_period, hclk_period, hold_cycles, release_gap);
        settled = 1'b1;
        fork
            begin
                #(clk_start);
                forever begin
                    clk = 1'b1;
                    #(clk_period / 2);
                    clk = 1'b0;
                    #(clk_period - clk_period / 2);
                end
            end
            begin
                #(hclk_start);
                forever begin
                    hclk = 1'b1;
                    #(hclk_period / 2);
                    hclk = 1'b0;
                    #(hclk_period - hclk_period / 2);
                end
            end
        join_none
    end

    // CORE RELEASE
    // rst_n rises at least EDGE_MARGIN from a clk edge, so edge 1 of the release is
    // the next rising edge, and edge 5 the fifth.
    longint edge5 = -1;
    bit     bus_release_due = 1'b0;

    task automatic release_core();
        longint phase;
        phase = ($time - clk_start) % clk_period;
        if (phase < EDGE_MARGIN) begin
            #(EDGE_MARGIN - phase);
        end else if (phase > clk_period - EDGE_MARGIN) begin
            #(clk_period - phase + EDGE_MARGIN);
        end
        rst_n = 1'b1;
    endtask

    initial begin
        wait (rst_n === 1'b1);
        repeat (5) @(posedge clk);
        edge5 = $time;
    end

    // POWER-UP
    // Both resets are low from time zero with both clocks running for hold_cycles hclk
    // cycles (the specification asks for eight at least), then released in the mode's
    // order. hresetn always rises just after an hclk edge.
    initial begin
        wait (settled);
        #(clk_start + hclk_start);
        repeat (hold_cycles) @(posedge hclk);
        case (mode)
            CORE_FIRST, CORE_FIRST_LONG: begin
                #(draw_range(0, clk_period - 1));
                release_core();
                repeat (release_gap) @(posedge hclk);
                bus_release_due = 1'b1;
            end
            BUS_FIRST: begin
                bus_release_due = 1'b1;
                wait (hresetn === 1'b1);
                repeat (release_gap) @(posedge hclk);
                #(draw_range(0, hclk_period - 1));
                release_core();
            end
            default: begin
                bus_release_due = 1'b1;
                wait (hresetn === 1'b1);
                #(draw_range(0, clk_period - 1));
                release_core();
            end
        endcase
    end

    // OUTCOME RULES
    // Interface, section Resets: a transfer taken while the core is in reset (up to
    // edge 5 of the release) ends with ERROR, and one taken four hclk cycles or more
    // after edge 5 ends with OKAY. A write that ends with OKAY before then may have been
    // discarded.
    function automatic bit core_in_reset_at(longint taken);
        return edge5 < 0 || taken <= edge5;
    endfunction

    function automatic bit after_window(longint taken);
        return edge5 >= 0 && taken >= edge5 + 4 * longint'(hclk_period);
    endfunction

    function automatic logic [31:0] field_mask(int word);
        case (word)
            WORD_CONFIG: return 32'h0000_0007;
            WORD_FRAME: return 32'h0000_01FF;
            default: return 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic string values_text(int word);
        string text;
        text = "";
        foreach (possible[word][v]) begin
            text = {text, $sformatf(" %h", possible[word][v])};
        end
        return text;
    endfunction

    // Called when a data phase ends
    task automatic judge(int index, bit ready_error, logic [31:0] data, bit error_first_seen);
        transfer_t item;
        bit        allowed;
        transfers[index].ended = $time;
        transfers[index].outcome = ready_error ? ERROR : OKAY;
        item = transfers[index];
        if (item.outcome == ERROR && !error_first_seen) begin
            fail($sformatf("transfer %0d ended with ERROR without the first cycle of the response", index));
        end

        // Interface, section Unmapped offsets: ERROR whether the core is in reset or not
        if (item.word >= WORD_UNMAPPED && item.word < WORD_TABLE) begin
            if (item.outcome != ERROR) begin
                fail($sformatf("transfer %0d (%s of unmapped word %0d) taken at %0t ended with OKAY",
                               index, item.write ? "write" : "read", item.word, item.taken));
            end
            if (!item.write && data !== 32'd0) begin
                fail($sformatf("read %0d of unmapped word %0d ended with hrdata %h", index, item.word, data));
            end
            return;
        end
        if (item.outcome == OKAY && core_in_reset_at(item.taken)) begin
            fail($sformatf("transfer %0d (%s word %0d) taken at %0t, while the core was in reset, ended with OKAY",
                           index, item.write ? "write" : "read", item.word, item.taken));
        end
        if (item.outcome == ERROR && after_window(item.taken)) begin
            fail($sformatf("transfer %0d (%s word %0d) taken at %0t, %0d ps after edge 5, ended with ERROR",
                           index, item.write ? "write" : "read", item.word, item.taken, item.taken - edge5));
        end

        // Register model: bus order, and certain only outside the window
        if (item.write && item.outcome == OKAY && possible.exists(item.word)) begin
            if (after_window(item.taken)) begin
                possible[item.word] = '{item.wdata & field_mask(item.word)};
                if (item.word >= WORD_TABLE) begin
                    table_known[item.word] = 1'b1;
                end
            end else begin
                possible[item.word].push_back(item.wdata & field_mask(item.word));
            end
        end
        if (!item.write && item.outcome == OKAY) begin
            if (!possible.exists(item.word)) begin
                fail($sformatf("read %0d of word %0d has no expected value", index, item.word));
            end else begin
                allowed = 1'b0;
                foreach (possible[item.word][v]) begin
                    allowed |= (data === possible[item.word][v]);
                end
                if (!allowed) begin
                    fail($sformatf("read %0d of word %0d taken at %0t returned %h, expected one of%s",
                                   index, item.word, item.taken, data, values_text(item.word)));
                end
            end
        end
    endtask

    // BUS MASTER
    int     address_item = -1;
    int     data_item = -1;
    bit     ready_seen = 1'b1;
    bit     resp_seen = 1'b0;
    logic   ready_value;
    logic   resp_value;
    logic [31:0] rdata_seen = '0;
    bit     error_first_seen = 1'b0;  // the data phase had its ERROR cycle with hreadyout low
    bit     reset_sampled;
    bit     bus_reset_edges = 1'b0;   // an hclk edge has sampled hresetn low
    int     waited = 0;
    int     gap = 0;
    int     taken_after_window = 0;
    int     longest_wait = 0;
    longint edge_time;
    bit     done = 1'b0;

    function automatic int pick_table_word();
        int words [$];
        foreach (table_known[w]) begin
            words.push_back(w);
        end
        return words.size() == 0 ? -1 : words[draw_range(0, words.size() - 1)];
    endfunction

    // Reads of the registers and of table words with a certain write, writes of
    // CONFIG, FRAME and four table words; address bits 31:11 random
    task automatic new_transfer();
        transfer_t item;
        int        pick;
        int        word;
        pick = draw_range(0, 99);
        item.write = 1'b0;
        item.wdata = '0;
        if (pick < 25) begin
            item.word = WORD_ID;
        end else if (pick < 40) begin
            item.word = WORD_CONFIG;
            item.write = 1'b1;
            item.wdata = 32'(draw_range(0, 7));
        end else if (pick < 52) begin
            item.word = WORD_CONFIG;
        end else if (pick < 60) begin
            item.word = WORD_FRAME;
            item.write = 1'b1;
            item.wdata = 32'(draw_range(0, 511));
        end else if (pick < 68) begin
            item.word = WORD_FRAME;
        end else if (pick < 80) begin
            item.word = WORD_TABLE + draw_range(0, 3) * 61;
            item.write = 1'b1;
            item.wdata = draw();
        end else if (pick < 92) begin
            word = pick_table_word();
            item.word = (word < 0) ? WORD_ID : word;
        end else if (pick < 96) begin
            item.word = WORD_STATUS;
        end else begin
            item.word = WORD_UNMAPPED + draw_range(0, 251);
        end
        item.taken = -1;
        item.ended = -1;
        item.outcome = PENDING;
        item.waited = 0;
        transfers.push_back(item);
        address_item = transfers.size() - 1;
    endtask

    initial begin
        possible[WORD_ID] = '{ID_VALUE};
        possible[WORD_CONFIG] = '{32'd0};
        possible[WORD_STATUS] = '{32'd0};
        possible[WORD_FRAME] = '{32'd511};
        for (int r = 0; r < 4; r++) begin
            possible[WORD_TABLE + r * 61] = '{};
        end
        wait (settled);
        forever begin
            @(posedge hclk);
            edge_time = $time;
            reset_sampled = !hresetn;
            #1;

            if (reset_sampled) begin
                if (data_item >= 0 || address_item >= 0) begin
                    fail("a transfer was in progress when hresetn fell");
                end
                bus_reset_edges = 1'b1;
            end else if (bus_reset_edges) begin
                // Cycle that just ended
                if (data_item < 0 && (!ready_seen || resp_seen)) begin
                    fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ready_seen, resp_seen));
                end
                if (data_item >= 0 && !ready_seen) begin
                    if (resp_seen) begin
                        if (error_first_seen) begin
                            fail($sformatf("transfer %0d: two cycles with hreadyout low and hresp high", data_item));
                        end
                        error_first_seen = 1'b1;
                    end else if (error_first_seen) begin
                        fail($sformatf("transfer %0d: hresp fell before the ERROR response ended", data_item));
                    end
                end
                if (ready_seen) begin
                    if (data_item >= 0) begin
                        judge(data_item, resp_seen, rdata_seen, error_first_seen);
                    end
                    data_item = address_item;
                    address_item = -1;
                    error_first_seen = 1'b0;
                    if (data_item >= 0) begin
                        transfers[data_item].taken = edge_time;
                        taken_after_window += after_window(edge_time);
                    end
                    waited = 0;
                end else begin
                    waited++;
                    transfers[data_item].waited = waited;
                    longest_wait = (waited > longest_wait) ? waited : longest_wait;
                    if (waited >= HANG_CYCLES) begin
                        fail($sformatf("transfer %0d (%s word %0d) taken at %0t still waits after %0d hclk cycles",
                                       data_item, transfers[data_item].write ? "write" : "read",
                                       transfers[data_item].word, transfers[data_item].taken, waited));
                        finish_run();
                    end
                end
            end

            // Bus release, with the first address phase in the first cycle after it, to an
            // unmapped word for half of the seeds of each mode
            if (bus_release_due && !hresetn) begin
                hresetn <= 1'b1;
                new_transfer();
                if ((seed / 4) % 2 == 1) begin
                    transfers[address_item].word = WORD_UNMAPPED + seed % (WORD_TABLE - WORD_UNMAPPED);
                end
            end else if (hresetn && address_item < 0 && !done) begin
                if (taken_after_window >= wanted_after_window) begin
                    done = 1'b1;
                end else if (gap > 0) begin
                    gap--;
                end else begin
                    new_transfer();
                    gap = (draw_range(0, 1) == 0) ? 0 : draw_range(1, 3);
                end
            end
            if (done && address_item < 0 && data_item < 0) begin
                finish_run();
            end

            htrans1 <= (address_item >= 0);
            haddr <= (address_item >= 0) ? {21'(draw()), 9'(transfers[address_item].word), 2'b00} : draw();
            hwrite <= (address_item >= 0) ? transfers[address_item].write : draw_range(0, 1);
            hwdata <= (data_item >= 0 && transfers[data_item].write) ? transfers[data_item].wdata : draw();

            // Outputs for the cycle that starts now
            ready_value = hreadyout;
            resp_value = hresp;
            rdata_seen = hrdata;
            if (bus_reset_edges && ($isunknown(ready_value) || $isunknown(resp_value))) begin
                fail($sformatf("hreadyout %b hresp %b unknown after the bus reset", ready_value, resp_value));
            end
            if (reset_sampled && (ready_value !== 1'b1 || resp_value !== 1'b0 || hrdata !== 32'd0)) begin
                fail($sformatf("hresetn low: hreadyout %b hresp %b hrdata %h", ready_value, resp_value, hrdata));
            end
            ready_seen = (ready_value === 1'b1);
            resp_seen = (resp_value === 1'b1);
        end
    end

    initial begin
        #(RUN_LIMIT);
        fail("the run did not finish in time");
        finish_run();
    end

    // RESULT
    task automatic finish_run();
        int okay_count = 0;
        int error_count = 0;
        int pending = 0;
        int reads_checked = 0;
        foreach (transfers[t]) begin
            if (transfers[t].outcome == OKAY) begin
                okay_count++;
                reads_checked += !transfers[t].write;
            end else if (transfers[t].outcome == ERROR) begin
                error_count++;
            end else if (transfers[t].taken >= 0) begin
                pending++;
            end
        end
        if (edge5 < 0) begin
            fail("the core never left reset");
        end
        $display("RESULT errors=%0d seed=%0d mode=%0d release_gap=%0d transfers=%0d okay=%0d error=%0d reads_checked=%0d pending=%0d longest_wait=%0d",
                 errors, seed, mode, release_gap, transfers.size(), okay_count, error_count, reads_checked, pending,
                 longest_wait);
        if (errors != 0) begin
            $display("ANSWER RESET FAIL");
        end else begin
            $display("ANSWER RESET PASS");
        end
        $finish;
    endtask

endmodule
