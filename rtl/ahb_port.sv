// AHB-Lite slave for the cluster registers and twiddle table, crossing into the core clock.
module ahb_port (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [31:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    output logic        req_valid,
    output logic        req_write,
    output logic [8:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        req_ready,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata
);

    // Transfers other than aligned words, and transfers to unmapped offsets, end with
    // ERROR. Bursts are served as single transfers, and scan_en has no use in this block.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_inputs;
    assign unused_inputs = ^{hburst, hprot, haddr[31:11], htrans[0], scan_en};
    /* verilator lint_on UNUSEDSIGNAL */

    localparam int REQUEST_WIDTH = 42;    // write flag, word index, write data

    // BUS SIDE STATE
    logic                     core_up;           // core reset seen in hclk
    logic                     take;
    logic                     unmapped;          // offset 0x010 to 0x3FC
    logic                     refuse;            // not an aligned word or unmapped: ERROR, nothing queued
    logic                     data_write;        // write data phase in progress
    logic                     data_read;         // read data phase in progress
    logic                     read_queued;       // read request in the hold register or the crossing
    logic                     read_sent;
    logic                     error_first;       // first cycle of an ERROR response
    logic [8:0]               word_index;
    logic                     hold_valid;
    logic [REQUEST_WIDTH-1:0] hold_word;
    logic                     hold_valid_next;
    logic                     write_done;
    logic                     read_issue;
    logic                     new_valid;
    logic [REQUEST_WIDTH-1:0] new_word;
    logic                     request_push_valid;
    logic [REQUEST_WIDTH-1:0] request_push_word;
    logic                     request_push_ready;
    logic                     request_write_open;
    logic                     request_open_last;
    logic                     flush_start;
    logic                     discard;           // queued requests are lost to a reset
    logic                     answer_pop_valid;
    logic [31:0]              answer_pop_data;
    logic                     answer_pop;

    // CORE SIDE STATE
    logic                     request_pop_valid;
    logic [REQUEST_WIDTH-1:0] request_pop_word;
    logic                     request_pop_ready;
    logic                     request_read_open;
    logic                     request_held;       // a request waits at the core interface
    logic                     request_taken;
    logic                     request_load;
    logic                     read_block;
    logic                     read_outstanding;
    logic                     answer_discard;     // answer of a read from before a flush
    logic                     answer_valid;
    logic [31:0]              answer_data;
    logic                     answer_push_ready;

    /* verilator lint_off UNUSEDSIGNAL */
    logic                     answer_write_open;
    logic                     answer_read_open;
    /* verilator lint_on UNUSEDSIGNAL */

    // CORE RESET IN HCLK
    sync_cell u_core_reset_sync (
        .clk (hclk),
        .d   (core_rst_n),
        .q   (core_up)
    );

    // ADDRESS PHASE
    assign take = hsel & hready & htrans[1];
    assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);
    assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | unmapped;

    // REQUEST HOLD REGISTER
    // A write is passed straight to the crossing when it has room. Otherwise it waits
    // here, so that writes keep their zero wait state while the crossing is full or
    // still closed after a reset. A new word only arrives while this register is empty.
    // The word is dropped when a flush starts, and also while the core reset is seen,
    // because a core reset during a flush already in progress starts no new one.
    assign flush_start = request_open_last & ~request_write_open;
    assign discard = flush_start | ~core_up;
    assign read_sent = read_queued & ~hold_valid;
    assign write_done = data_write & hreadyout;
    assign read_issue = data_read & ~read_queued & ~hold_valid & ~discard;
    assign new_valid = write_done | read_issue;
    assign new_word = {write_done, word_index, hwdata};

    assign request_push_valid = hold_valid | new_valid;
    assign request_push_word = hold_valid ? hold_word : new_word;

    always_comb begin
        if (discard) begin
            hold_valid_next = 1'b0;
        end else if (hold_valid) begin
            hold_valid_next = ~request_push_ready;
        end else begin
            hold_valid_next = new_valid & ~request_push_ready;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hold_valid <= 1'b0;
            request_open_last <= 1'b0;
        end else begin
            hold_valid <= hold_valid_next;
            request_open_last <= request_write_open;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hold_valid && new_valid) begin
            hold_word <= new_word;
        end
    end

    // DATA PHASE
    // A write completes with no wait state whenever the hold register will be free
    // at the end of its data phase. A read waits for the answer. A write or read still
    // waiting ends with ERROR when queued requests are dropped.
    assign answer_pop = data_read & read_sent & ~discard & answer_pop_valid & ~hreadyout;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            data_write <= 1'b0;
            data_read <= 1'b0;
            read_queued <= 1'b0;
            error_first <= 1'b0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else if (take) begin
            read_queued <= 1'b0;
            if (!core_up || refuse) begin
                data_write <= 1'b0;
                data_read <= 1'b0;
                error_first <= 1'b1;
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else if (hwrite) begin
                data_write <= 1'b1;
                data_read <= 1'b0;
                error_first <= 1'b0;
                hreadyout <= ~hold_valid_next;
                hresp <= 1'b0;
            end else begin
                data_write <= 1'b0;
                data_read <= 1'b1;
                error_first <= 1'b0;
                hreadyout <= 1'b0;
                hresp <= 1'b0;
            end
        end else if (error_first) begin
            error_first <= 1'b0;
            hreadyout <= 1'b1;
        end else if (hreadyout) begin
            data_write <= 1'b0;
            data_read <= 1'b0;
            hresp <= 1'b0;
        end else if (data_write) begin
            if (discard) begin
                data_write <= 1'b0;
                error_first <= 1'b1;
                hresp <= 1'b1;
            end else begin
                hreadyout <= ~hold_valid_next;
            end
        end else if (data_read) begin
            if (discard) begin
                data_read <= 1'b0;
                read_queued <= 1'b0;
                error_first <= 1'b1;
                hresp <= 1'b1;
            end else if (read_issue) begin
                read_queued <= 1'b1;
            end else if (answer_pop) begin
                hreadyout <= 1'b1;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (take) begin
            word_index <= haddr[10:2];
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hrdata <= '0;
        end else if (answer_pop) begin
            hrdata <= answer_pop_data;
        end else if (take && refuse && !hwrite) begin
            hrdata <= '0;
        end
    end

    // CROSSINGS
    cdc_fifo #(
        .WIDTH (REQUEST_WIDTH),
        .DEPTH (4)
    ) u_request_fifo (
        .wr_clk   (hclk),
        .wr_rst_n (hresetn),
        .wr_valid (request_push_valid),
        .wr_data  (request_push_word),
        .wr_ready (request_push_ready),
        .wr_open  (request_write_open),
        .rd_clk   (clk),
        .rd_rst_n (core_rst_n),
        .rd_valid (request_pop_valid),
        .rd_data  (request_pop_word),
        .rd_ready (request_pop_ready),
        .rd_open  (request_read_open)
    );

    cdc_fifo #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_answer_fifo (
        .wr_clk   (clk),
        .wr_rst_n (core_rst_n),
        .wr_valid (answer_valid),
        .wr_data  (answer_data),
        .wr_ready (answer_push_ready),
        .wr_open  (answer_write_open),
        .rd_clk   (hclk),
        .rd_rst_n (hresetn),
        .rd_valid (answer_pop_valid),
        .rd_data  (answer_pop_data),
        .rd_ready (answer_pop),
        .rd_open  (answer_read_open)
    );

    // CORE INTERFACE
    // At most one read is with the core. Later requests wait until its answer is
    // back, so that an answer from before a flush can be recognised and dropped.
    // No request is offered while the core is in reset.
    assign req_valid = request_held & request_read_open & core_rst_n;
    assign request_taken = req_valid & req_ready;
    assign read_block = read_outstanding | answer_valid | (request_taken & ~req_write);
    assign request_pop_ready = (~request_held | request_taken) & ~read_block;
    assign request_load = request_pop_valid & request_pop_ready;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            request_held <= 1'b0;
        end else if (!request_read_open) begin
            request_held <= 1'b0;
        end else if (request_load) begin
            request_held <= 1'b1;
        end else if (request_taken) begin
            request_held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (request_load) begin
            req_write <= request_pop_word[41];
            req_addr <= request_pop_word[40:32];
            req_wdata <= request_pop_word[31:0];
        end
    end

    // READ ANSWER
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            read_outstanding <= 1'b0;
            answer_discard <= 1'b0;
        end else if (rsp_valid) begin
            read_outstanding <= 1'b0;
            answer_discard <= 1'b0;
        end else begin
            if (request_taken && !req_write) begin
                read_outstanding <= 1'b1;
            end
            if (read_outstanding && !request_read_open) begin
                answer_discard <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            answer_valid <= 1'b0;
        end else if (!request_read_open) begin
            answer_valid <= 1'b0;
        end else if (rsp_valid && read_outstanding && !answer_discard) begin
            answer_valid <= 1'b1;
        end else if (answer_push_ready) begin
            answer_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rsp_valid) begin
            answer_data <= rsp_rdata;
        end
    end

endmodule
