// Bus port and its crossings under random core and bus resets, checked against the interface reset rules.
`timescale 1ps/1ps

module bus_flush_tb;

    localparam int PENDING = 0;
    localparam int OKAY = 1;
    localparam int ERROR = 2;
    localparam int ABORTED = 3;
    localparam int CANCELLED = 4;

    // SETTINGS
    int mode;               // 0 mixed, 1 short core reset after each bus reset, 2 core resets only,
                            // 3 two bus and core reset pairs back to back
    int clk_period;
    int hclk_period;
    int resets_wanted;
    int ready_percent;
    int busy_percent;
    int refuse_percent;
    bit settled = 1'b0;

    // SIGNALS
    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        hresetn = 1'b0;
    logic        core_rst_n;

    logic        htrans1 = 1'b0;
    logic [31:0] haddr = '0;
    logic [2:0]  hsize = 3'd2;
    logic        hwrite = 1'b0;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;

    logic        req_valid;
    logic        req_write;
    logic [8:0]  req_addr;
    logic [31:0] req_wdata;
    logic        req_ready = 1'b0;
    logic        rsp_valid = 1'b0;
    logic [31:0] rsp_rdata = '0;

    // DESIGN
    reset_sync u_reset (
        .clk             (clk),
        .rst_n_in        (rst_n),
        .rst_n_out       (core_rst_n),
        .early_rst_n_out ()
    );

    ahb_port dut (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (1'b1),
        .haddr      (haddr),
        .htrans     ({htrans1, 1'b0}),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (3'd0),
        .hprot      (4'd3),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (1'b0),
        .req_valid  (req_valid),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .req_ready  (req_ready),
        .rsp_valid  (rsp_valid),
        .rsp_rdata  (rsp_rdata)
    );

    // RECORDS
    typedef struct {
        bit     write;
        bit     refused;     // not an aligned word at words 260 to 267, or an unmapped word
        bit     unmapped;    // an aligned word at words 4 to 255
        int     size;
        int     offset;
        int     addr;
        int     tag;         // write data, unique and rising in bus order
        longint taken;       // edge that sampled the address phase
        longint ended;       // edge that ended the data phase
        int     outcome;
        int     rdata;
    } transfer_t;

    typedef struct {
        longint fall;        // rst_n fall that started it
        longint first;       // first clk edge that takes the core reset
        longint last;        // last such edge
        bit     in_flush;    // the request crossing was closed by a bus reset at the first edge
    } episode_t;

    transfer_t transfers [$];
    int        write_index [int];      // tag to transfer
    episode_t  episodes [$];
    longint    bus_resets [$];         // first hclk edge of each bus reset
    int        applied_tag [$];
    longint    applied_time [$];
    int        token_addr [int];
    longint    token_time [int];
    bit        token_used [int];
    longint    last_fall = 0;
    longint    last_bus_reset = -1;
    int        errors = 0;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // CLOCKS
    initial begin
        if (!$value$plusargs("mode=%d", mode)) begin
            mode = 0;
        end
        if (!$value$plusargs("resets=%d", resets_wanted)) begin
            resets_wanted = 60;
        end
        if ($urandom_range(2) == 0) begin
            clk_period = 1250;
            hclk_period = 2500;
        end else begin
            clk_period = 2 * $urandom_range(600, 650);
            hclk_period = 2 * $urandom_range(1150, 1500);
        end
        ready_percent = $urandom_range(20, 90);
        busy_percent = $urandom_range(40, 95);
        refuse_percent = $urandom_range(5, 30);
        $display("SETUP mode %0d clk %0d ps hclk %0d ps ready %0d%% busy %0d%% refused %0d%%",
                 mode, clk_period, hclk_period, ready_percent, busy_percent, refuse_percent);
        settled = 1'b1;
        fork
            begin
                #($urandom_range(1, 3000));
                forever #(clk_period / 2) clk = ~clk;
            end
            begin
                #($urandom_range(1, 3000));
                forever #(hclk_period / 2) hclk = ~hclk;
            end
        join_none
    end

    // CORE MODEL
    int read_wait = -1;
    int read_token;
    int next_token = 1;
    bit in_episode = 1'b0;

    always @(negedge rst_n) begin
        last_fall = $time;
    end

    always @(posedge clk) begin
        rsp_valid <= 1'b0;
        if (!core_rst_n) begin
            if (!in_episode) begin
                episodes.push_back('{last_fall, $time, $time,
                                     !dut.u_request_fifo.wr_open && last_bus_reset >= 0
                                     && $time - last_bus_reset < 100000});
                in_episode = 1'b1;
            end else begin
                episodes[$].last = $time;
            end
            read_wait = -1;
            if (req_valid) begin
                fail("req_valid while the core is in reset");
            end
        end else begin
            in_episode = 1'b0;
            if (req_valid && req_ready && refused_word(req_addr)) begin
                fail($sformatf("a refused transfer reached the core (word %0d, write %b)", req_addr, req_write));
            end
            if (req_valid && req_ready) begin
                if (req_write) begin
                    applied_tag.push_back(req_wdata);
                    applied_time.push_back($time);
                end else begin
                    if (read_wait >= 0) begin
                        fail("a second read taken while one is with the core");
                    end
                    token_addr[next_token] = req_addr;
                    token_time[next_token] = $time;
                    read_token = next_token;
                    next_token++;
                    read_wait = $urandom_range(0, 20);
                end
            end
            if (read_wait == 0) begin
                rsp_valid <= 1'b1;
                rsp_rdata <= read_token;
                read_wait = -1;
            end else if (read_wait > 0) begin
                read_wait--;
            end
        end
        req_ready <= ($urandom_range(99) < ready_percent);
    end

    // BUS MASTER AND BUS RESETS
    event bus_reset_started;
    int   address_item = -1;
    int   data_item = -1;
    bit   ready_seen = 1'b1;
    bit   resp_seen = 1'b0;
    int   rdata_seen = 0;
    int   next_tag = 1;
    int   bus_reset_left = 20;
    int   bus_reset_request = 0;   // length of a bus reset asked for by the core reset sequence
    bit   reset_sampled;
    bit   reset_sampled_before = 1'b0;
    bit   reset_next;
    bit   stopping = 1'b0;
    bit   quiet = 1'b0;
    int   waited = 0;
    int   data_cycles = 0;
    bit   rdata_cleared = 1'b0;  // a refused read set hrdata to zero and no read has ended since
    bit   cancel = 1'b0;
    bit   core_up_before = 1'b0;
    bit   core_up_rose = 1'b0;
    longint edge_time;
    int   refused_behind_full = 0;
    int   refused_behind_read = 0;
    int   refused_after_bus_reset = 0;
    int   refused_after_core_release = 0;
    int   unmapped_after_bus_reset = 0;
    int   unmapped_after_core_release = 0;
    int   cancelled = 0;

    // Word transfers use words 0 to 3 and the last four table words, 508 to 511. Refused
    // transfers use the unmapped words 4 to 255, half of them with one bit of haddr[9:4]
    // alone, or table words 260 to 267 with a size other than a word or an offset, so that
    // one reaching the core is seen there.
    function automatic bit refused_word(int word);
        return (word >= 4 && word <= 255) || (word >= 260 && word <= 267);
    endfunction

    task automatic new_transfer(bit write, bit refused);
        int        kind;
        int        word;
        transfer_t item;
        kind = refused ? $urandom_range(0, 2) : 3;
        item.write = write;
        item.refused = refused;
        item.unmapped = (kind == 2);
        item.size = 2;
        item.offset = 0;
        if (kind == 0) begin
            item.size = $urandom_range(0, 6);
            item.size += (item.size >= 2);
            item.offset = $urandom_range(0, 3);
        end else if (kind == 1) begin
            item.offset = $urandom_range(1, 3);
        end
        word = $urandom_range(0, 7);
        case (kind)
            0, 1: item.addr = 260 + word;
            2: item.addr = ($urandom_range(1) == 0) ? $urandom_range(4, 255) : (4 << $urandom_range(0, 5)) + word % 4;
            default: item.addr = (word < 4) ? word : 504 + word;
        endcase
        item.tag = write ? next_tag : 0;
        item.taken = -1;
        item.ended = -1;
        item.outcome = PENDING;
        item.rdata = 0;
        if (write) begin
            write_index[next_tag] = transfers.size();
            next_tag++;
        end
        transfers.push_back(item);
        address_item = transfers.size() - 1;
    endtask

    initial begin
        wait (settled);
        forever begin
            @(posedge hclk);
            edge_time = $time;
            reset_sampled = !hresetn;
            #1;

            // What the edge did
            if (reset_sampled) begin
                rdata_cleared = 1'b0;
                if (data_item >= 0) begin
                    transfers[data_item].outcome = ABORTED;
                end
                if (address_item >= 0) begin
                    transfers[address_item].outcome = ABORTED;
                end
                data_item = -1;
                address_item = -1;
                if (!reset_sampled_before) begin
                    bus_resets.push_back(edge_time);
                    last_bus_reset = edge_time;
                end
            end else begin
                check_cycle();
                if (ready_seen) begin
                    if (address_item >= 0 && transfers[address_item].refused) begin
                        count_refused_take();
                    end
                    if (data_item >= 0) begin
                        transfers[data_item].ended = edge_time;
                        transfers[data_item].outcome = resp_seen ? ERROR : OKAY;
                        transfers[data_item].rdata = rdata_seen;
                    end
                    data_item = address_item;
                    address_item = -1;
                    if (data_item >= 0) begin
                        transfers[data_item].taken = edge_time;
                        if (transfers[data_item].refused && !transfers[data_item].write) begin
                            rdata_cleared = 1'b1;
                        end
                    end
                    data_cycles = 0;
                    waited = 0;
                end else begin
                    waited++;
                    if (waited > 3000) begin
                        fail("a transfer hangs for 3000 hclk cycles");
                        $finish;
                    end
                end
            end
            reset_sampled_before = reset_sampled;
            core_up_rose = dut.core_up && !core_up_before;
            core_up_before = dut.core_up;

            // AHB-Lite lets the master drop the next transfer in the second cycle of an ERROR.
            cancel = !reset_sampled && !ready_seen && resp_seen && address_item >= 0 && $urandom_range(3) == 0;
            if (cancel) begin
                transfers[address_item].outcome = CANCELLED;
                address_item = -1;
                cancelled++;
            end

            // Bus reset for the next edge
            reset_next = 1'b0;
            if (bus_reset_left > 0) begin
                reset_next = 1'b1;
                bus_reset_left--;
            end else if (bus_reset_request > 0) begin
                reset_next = 1'b1;
                bus_reset_left = bus_reset_request - 1;
                bus_reset_request = 0;
                ->bus_reset_started;
            end else if (!stopping && mode < 2 && $urandom_range(mode == 1 ? 99 : 199) == 0) begin
                reset_next = 1'b1;
                bus_reset_left = (mode == 1 ? $urandom_range(1, 5) : $urandom_range(1, 40)) - 1;
                ->bus_reset_started;
            end
            hresetn <= !reset_next;

            // Next address phase, always in the first cycle after a release
            if (address_item < 0 && !reset_next && !quiet && !cancel) begin
                if (reset_sampled || $urandom_range(99) < busy_percent) begin
                    new_transfer($urandom_range(99) < 75,
                                 $urandom_range(99) < ((reset_sampled || core_up_rose) ? 50 : refuse_percent));
                end
            end

            htrans1 <= (address_item >= 0);
            haddr <= (address_item >= 0) ? (32'(transfers[address_item].addr) << 2) | 32'(transfers[address_item].offset)
                                         : $urandom;
            hsize <= (address_item >= 0) ? 3'(transfers[address_item].size) : 3'($urandom);
            hwrite <= (address_item >= 0) ? transfers[address_item].write : $urandom_range(1);
            hwdata <= (data_item >= 0 && transfers[data_item].write) ? transfers[data_item].tag : $urandom;
            ready_seen = hreadyout;
            resp_seen = hresp;
            rdata_seen = hrdata;
        end
    end

    // Checks of the cycle that just ended
    task automatic check_cycle();
        if (data_item >= 0 && transfers[data_item].refused) begin
            data_cycles++;
            if (data_cycles == 1 && (ready_seen || !resp_seen)) begin
                fail($sformatf("refused transfer %0d: hreadyout %b hresp %b in the first cycle of its response",
                               data_item, ready_seen, resp_seen));
            end
            if (data_cycles == 2 && (!ready_seen || !resp_seen)) begin
                fail($sformatf("refused transfer %0d: hreadyout %b hresp %b in the second cycle of its response",
                               data_item, ready_seen, resp_seen));
            end
            if (!transfers[data_item].write && rdata_seen != 0) begin
                fail($sformatf("refused read %0d: hrdata %h in its response", data_item, rdata_seen));
            end
        end
        if (rdata_cleared && rdata_seen != 0
            && !(data_item >= 0 && !transfers[data_item].write && !transfers[data_item].refused && ready_seen)) begin
            fail($sformatf("hrdata %h after a refused read, with no read ended since", rdata_seen));
        end
        if (data_item >= 0 && !transfers[data_item].write && !transfers[data_item].refused && ready_seen) begin
            rdata_cleared = 1'b0;
        end
        if (data_item < 0 && (!ready_seen || resp_seen)) begin
            fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ready_seen, resp_seen));
        end
    endtask

    // What a refused transfer met when taken
    task automatic count_refused_take();
        if (data_item >= 0 && transfers[data_item].write && !transfers[data_item].refused && waited > 0 && !resp_seen) begin
            refused_behind_full++;
        end
        if (data_item >= 0 && !transfers[data_item].write && !transfers[data_item].refused && !resp_seen) begin
            refused_behind_read++;
        end
        if (reset_sampled_before) begin
            refused_after_bus_reset++;
            unmapped_after_bus_reset += transfers[address_item].unmapped;
        end
        if (core_up_rose) begin
            refused_after_core_release++;
            unmapped_after_core_release += transfers[address_item].unmapped;
        end
    endtask

    // CORE RESETS
    function automatic int pulse_length();
        int pick;
        pick = $urandom_range(99);
        if (mode == 1) begin
            return (pick < 70) ? $urandom_range(100, 1300) : $urandom_range(1300, 5000);
        end
        if (pick < 35) begin
            return $urandom_range(100, 1300);
        end
        if (pick < 65) begin
            return $urandom_range(1300, 5000);
        end
        return $urandom_range(5000, 200000);
    endfunction

    initial begin
        wait (settled);
        #($urandom_range(40000, 60000));
        rst_n = 1'b1;
        #200000;
        for (int r = 0; r < resets_wanted; r++) begin
            if (mode == 3) begin
                // Bus reset, core reset during its flush, a second bus reset just as
                // the core reset ends, and a second core reset during that flush
                #($urandom_range(60000, 300000));
                bus_reset_request = $urandom_range(1, 3);
                #($urandom_range(3000, 25000));
                rst_n = 1'b0;
                #($urandom_range(100, 8000));
                rst_n = 1'b1;
                #($urandom_range(0, 20000));
                bus_reset_request = $urandom_range(1, 3);
                #($urandom_range(0, 20000));
                rst_n = 1'b0;
                #($urandom_range(100, 8000));
                rst_n = 1'b1;
                continue;
            end
            if (mode == 1) begin
                @(bus_reset_started);
                #($urandom_range(0, 40000));
            end else begin
                #($urandom_range(20000, 600000));
            end
            rst_n = 1'b0;
            #(pulse_length());
            rst_n = 1'b1;
        end

        // Drain the queue with no resets, then stop the traffic
        stopping = 1'b1;
        #2000000;
        quiet = 1'b1;
        #1000000;
        check();
        $finish;
    end

    // FINAL CHECKS
    function automatic bit core_reset_between(longint start_time, longint stop_time);
        foreach (episodes[e]) begin
            if (episodes[e].first < stop_time && episodes[e].last + 4 * hclk_period > start_time) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit bus_reset_between(longint start_time, longint stop_time);
        foreach (bus_resets[b]) begin
            if (bus_resets[b] > start_time && bus_resets[b] < stop_time) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic check();
        int     okay_writes = 0;
        int     okay_reads = 0;
        int     error_count = 0;
        int     lost = 0;
        int     refused_count = 0;
        int     refused_in_core_reset = 0;
        int     unmapped_count = 0;
        int     short_episodes = 0;
        int     flush_episodes = 0;
        int     last_tag = 0;
        int     next_applied = 0;
        longint end_time;
        real    okay_in_reset = 0.0;
        real    error_after = 0.0;

        end_time = $time;

        // Applied writes: bus order, once each, OKAY only, none after a reset that
        // found it queued
        foreach (applied_tag[a]) begin
            int     tag;
            longint ended_at;
            tag = applied_tag[a];
            if (tag <= last_tag) begin
                fail($sformatf("write %0d applied after write %0d (twice or out of bus order)", tag, last_tag));
            end
            last_tag = tag;
            if (!write_index.exists(tag)) begin
                fail($sformatf("write %0d applied but never issued", tag));
                continue;
            end
            if (transfers[write_index[tag]].outcome != OKAY) begin
                fail($sformatf("write %0d applied with outcome %0d", tag, transfers[write_index[tag]].outcome));
                continue;
            end
            ended_at = transfers[write_index[tag]].ended;
            foreach (episodes[e]) begin
                if (ended_at < episodes[e].first && applied_time[a] > episodes[e].last) begin
                    fail($sformatf("write %0d ended at %0t, queued at the core reset of %0t to %0t, applied at %0t",
                                   tag, ended_at, episodes[e].first, episodes[e].last, applied_time[a]));
                end
            end
            foreach (bus_resets[b]) begin
                if (ended_at < bus_resets[b] && applied_time[a] > bus_resets[b] + 2 * hclk_period + 6 * clk_period) begin
                    fail($sformatf("write %0d ended at %0t, queued at the bus reset of %0t, applied at %0t",
                                   tag, ended_at, bus_resets[b], applied_time[a]));
                end
            end
        end

        // Transfers: outcome against the ERROR window, read answers, lost writes
        foreach (transfers[t]) begin
            transfer_t item;
            item = transfers[t];
            if (item.outcome == PENDING) begin
                fail($sformatf("transfer %0d never ended", t));
            end
            if (item.refused) begin
                if (item.outcome == OKAY) begin
                    fail($sformatf("refused transfer %0d (word %0d, hsize %0d, offset %0d) ended with OKAY", t, item.addr,
                                   item.size, item.offset));
                end
                if (item.outcome == ERROR) begin
                    refused_count++;
                    unmapped_count += item.unmapped;
                    refused_in_core_reset += core_reset_between(item.taken, item.taken + 1);
                end
                continue;
            end
            if (item.outcome == ERROR) begin
                bit allowed;
                error_count++;
                allowed = 1'b0;
                foreach (episodes[e]) begin
                    if (episodes[e].fall < item.ended && episodes[e].last + 4 * hclk_period > item.taken) begin
                        allowed = 1'b1;
                    end
                end
                if (!allowed) begin
                    fail($sformatf("transfer %0d taken at %0t ended with ERROR outside every core reset window", t, item.taken));
                end
            end
            if (item.outcome == OKAY) begin
                foreach (episodes[e]) begin
                    if (item.taken >= episodes[e].fall + 6 * hclk_period && item.taken <= episodes[e].last) begin
                        fail($sformatf("transfer %0d taken at %0t ended OKAY while the core was in reset (%0t to %0t, rst_n fell at %0t)",
                                       t, item.taken, episodes[e].first, episodes[e].last, episodes[e].fall));
                    end
                end
            end
            if (item.outcome == OKAY && !item.write) begin
                okay_reads++;
                if (!token_addr.exists(item.rdata)) begin
                    fail($sformatf("read %0d got %0d, which the core never answered", t, item.rdata));
                end else begin
                    if (token_addr[item.rdata] != item.addr || token_time[item.rdata] < item.taken) begin
                        $display("INFO read %0d taken %0t ended %0t token %0d core time %0t", t, item.taken, item.ended, item.rdata, token_time[item.rdata]);
                    end
                    if (token_addr[item.rdata] != item.addr) begin
                        fail($sformatf("read %0d of word %0d got the answer for word %0d", t, item.addr, token_addr[item.rdata]));
                    end
                    if (token_time[item.rdata] < item.taken) begin
                        fail($sformatf("read %0d got an answer taken before its address phase", t));
                    end
                    if (token_used.exists(item.rdata)) begin
                        fail($sformatf("read %0d got an answer already used", t));
                    end
                    token_used[item.rdata] = 1'b1;
                end
            end
        end

        // An OKAY write that never took effect needs a reset before the next write that
        // did: a core reset whose window (up to four hclk cycles after the core leaves
        // reset) its address phase meets or precedes, or a bus reset after its data phase
        foreach (transfers[t]) begin
            transfer_t item;
            longint    next_time;
            item = transfers[t];
            if (item.write && item.outcome == OKAY) begin
                while (next_applied < applied_tag.size() && applied_tag[next_applied] < item.tag) begin
                    next_applied++;
                end
                okay_writes++;
                if (next_applied < applied_tag.size() && applied_tag[next_applied] == item.tag) begin
                    continue;
                end
                lost++;
                next_time = (next_applied < applied_tag.size()) ? applied_time[next_applied] : end_time;
                if (!core_reset_between(item.taken, next_time) && !bus_reset_between(item.ended, next_time)) begin
                    fail($sformatf("OKAY write %0d ended at %0t was lost with no reset after it", item.tag, item.ended));
                end
            end
        end

        // Observed window edges, in hclk cycles: the latest OKAY address phase after a
        // fall while the core was in reset, and the latest ERROR address phase after
        // the core left reset
        foreach (transfers[t]) begin
            if (transfers[t].refused) begin
                continue;
            end
            foreach (episodes[e]) begin
                if (transfers[t].outcome == OKAY && transfers[t].taken >= episodes[e].first
                    && transfers[t].taken <= episodes[e].last) begin
                    okay_in_reset = (real'(transfers[t].taken - episodes[e].fall) / hclk_period > okay_in_reset)
                                  ? real'(transfers[t].taken - episodes[e].fall) / hclk_period : okay_in_reset;
                end
                if (transfers[t].outcome == ERROR && transfers[t].taken > episodes[e].last
                    && (e == episodes.size() - 1 || transfers[t].ended < episodes[e + 1].fall)) begin
                    error_after = (real'(transfers[t].taken - episodes[e].last) / hclk_period > error_after)
                                ? real'(transfers[t].taken - episodes[e].last) / hclk_period : error_after;
                end
            end
        end

        foreach (episodes[e]) begin
            if (episodes[e].last - episodes[e].first + clk_period < hclk_period) begin
                short_episodes++;
            end
            if (episodes[e].in_flush) begin
                flush_episodes++;
            end
        end

        $display("RESULT errors=%0d core_resets=%0d shorter_than_hclk=%0d during_bus_flush=%0d bus_resets=%0d okay_writes=%0d applied=%0d lost=%0d okay_reads=%0d error_responses=%0d okay_in_reset_after_fall=%0.2f error_after_leave=%0.2f",
                 errors, episodes.size(), short_episodes, flush_episodes, bus_resets.size(), okay_writes,
                 applied_tag.size(), lost, okay_reads, error_count, okay_in_reset, error_after);
        $display("REFUSED total=%0d in_core_reset=%0d behind_full_queue=%0d behind_read=%0d first_after_bus_reset=%0d first_after_core_release=%0d cancelled_after_error=%0d",
                 refused_count, refused_in_core_reset, refused_behind_full, refused_behind_read,
                 refused_after_bus_reset, refused_after_core_release, cancelled);
        $display("UNMAPPED total=%0d first_after_bus_reset=%0d first_after_core_release=%0d",
                 unmapped_count, unmapped_after_bus_reset, unmapped_after_core_release);
    endtask

endmodule
