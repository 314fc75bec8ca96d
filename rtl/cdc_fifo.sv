// Asynchronous FIFO with Gray-coded pointers and a flush handshake across the crossing.
module cdc_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_ready,
    output logic             wr_open,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data,
    input  logic             rd_ready,
    output logic             rd_open
);

    // A reset on either side starts a flush. The write side leads a four-phase
    // handshake (flush_request, flush_ack) and the read side asks for one with
    // reset_request. A side clears its own pointer only when the other side has
    // confirmed that it is closed, so an open side never sees a pointer jump:
    //   write side open, then request raised (closed, pointer kept)
    //   read side sees the request, closes and clears its pointer, raises the ack
    //   write side sees the ack, clears its pointer, drops the request a cycle later
    //   read side sees the drop and reopens once its own reset has ended
    //   write side sees the ack drop and reopens
    // Every request carries a phase bit that toggles from one request to the next,
    // and the read side returns the phase of the request that it acknowledges. The
    // write side takes only an acknowledge of its own phase, and the read side only
    // a request whose phase differs from the last one it acknowledged, so neither
    // side can take a late signal of an earlier flush for the current one.
    // The handshake goes on while a side is held in reset, so a reset that lasts
    // longer than the handshake ends with the write side already open. The read side
    // keeps its acknowledge until its own reset ends, so nothing can be pushed while
    // the reader is in reset and then popped after it.

    localparam int AW = $clog2(DEPTH);
    localparam int PW = AW + 1;

    logic [WIDTH-1:0] entries [DEPTH];

    // WRITE SIDE STATE
    logic [PW-1:0] write_bin;
    logic [PW-1:0] write_gray;        // source of the crossing, straight from flops
    logic [PW-1:0] write_bin_next;
    logic          flush_request;
    logic          request_phase;     // toggles with every new request
    logic          write_cleared;     // pointer cleared in the current flush
    logic          write_clear;
    logic          ack_match;         // acknowledge of the current request
    logic          push;
    logic          full;

    // READ SIDE STATE
    logic [PW-1:0] read_bin;
    logic [PW-1:0] read_gray;
    logic [PW-1:0] read_bin_next;
    logic          flush_ack;
    logic          ack_phase;         // phase of the acknowledged request
    logic          reset_request;
    logic          request_new;       // a request not acknowledged yet
    logic          read_clear;
    logic          pop;
    logic          empty;

    // SYNCHRONIZED VIEWS
    logic [PW-1:0] read_gray_sync;    // in wr_clk
    logic [PW-1:0] read_bin_sync;
    logic          flush_ack_sync;
    logic          ack_phase_sync;
    logic          reset_request_sync;
    logic          read_reset_sync;   // rd_rst_n in wr_clk
    logic [PW-1:0] write_gray_sync;   // in rd_clk
    logic          flush_request_sync;
    logic          request_phase_sync;
    logic          write_reset_sync;  // wr_rst_n in rd_clk
    logic          both_reset_write;
    logic          both_reset_read;

    for (genvar i = 0; i < PW; i++) begin : g_pointer_sync
        sync_cell u_read_to_write (.clk(wr_clk), .d(read_gray[i]), .q(read_gray_sync[i]));
        sync_cell u_write_to_read (.clk(rd_clk), .d(write_gray[i]), .q(write_gray_sync[i]));
    end

    sync_cell u_ack_sync (.clk(wr_clk), .d(flush_ack), .q(flush_ack_sync));
    sync_cell u_ack_phase_sync (.clk(wr_clk), .d(ack_phase), .q(ack_phase_sync));
    sync_cell u_reset_request_sync (.clk(wr_clk), .d(reset_request), .q(reset_request_sync));
    sync_cell u_read_reset_sync (.clk(wr_clk), .d(rd_rst_n), .q(read_reset_sync));
    sync_cell u_request_sync (.clk(rd_clk), .d(flush_request), .q(flush_request_sync));
    sync_cell u_request_phase_sync (.clk(rd_clk), .d(request_phase), .q(request_phase_sync));
    sync_cell u_write_reset_sync (.clk(rd_clk), .d(wr_rst_n), .q(write_reset_sync));

    always_comb begin
        read_bin_sync[PW-1] = read_gray_sync[PW-1];
        for (int i = PW - 2; i >= 0; i--) begin
            read_bin_sync[i] = read_bin_sync[i+1] ^ read_gray_sync[i];
        end
    end

    // BOTH SIDES IN RESET
    // This is the only case that forces the handshake to a fixed state, because at
    // power-up its flops hold no value yet. The pointers are left alone here and
    // are cleared by the handshake that follows. Each side sees the other's reset
    // late, so the forcing also happens in mid-operation, where it may break off a
    // flush. The forced write side requests with phase 1, and the forced read side
    // counts the request in view as acknowledged, so that a request already over
    // cannot raise a second acknowledge. A request that was really still waiting is
    // then asked again with the other phase.
    assign both_reset_write = ~wr_rst_n & ~read_reset_sync;
    assign both_reset_read = ~rd_rst_n & ~write_reset_sync;

    // WRITE SIDE HANDSHAKE
    assign ack_match = flush_ack_sync & (ack_phase_sync == request_phase);
    assign write_clear = ~both_reset_write & ~wr_open & flush_request & ~write_cleared & ack_match;

    always_ff @(posedge wr_clk) begin
        if (both_reset_write) begin
            wr_open <= 1'b0;
            flush_request <= 1'b1;
            request_phase <= 1'b1;
            write_cleared <= 1'b0;
        end else if (wr_open) begin
            if (!wr_rst_n || reset_request_sync) begin
                wr_open <= 1'b0;
                flush_request <= 1'b1;
                request_phase <= ~request_phase;
            end
        end else if (flush_request) begin
            if (write_cleared) begin
                flush_request <= 1'b0;
            end else if (ack_match) begin
                write_cleared <= 1'b1;
            end else if (!flush_ack_sync && ack_phase_sync == request_phase) begin
                request_phase <= ~request_phase;
            end
        end else if (!flush_ack_sync) begin
            if (reset_request_sync) begin
                flush_request <= 1'b1;
                request_phase <= ~request_phase;
                write_cleared <= 1'b0;
            end else if (wr_rst_n) begin
                wr_open <= 1'b1;
                write_cleared <= 1'b0;
            end
        end
    end

    // WRITE POINTER
    assign full = (write_bin[AW] != read_bin_sync[AW]) && (write_bin[AW-1:0] == read_bin_sync[AW-1:0]);
    // Neither side moves an entry in a cycle in which its own reset is asserted, because
    // the handshake state only closes at the edge that samples the reset.
    assign wr_ready = wr_open & ~full & wr_rst_n;
    assign push = wr_valid & wr_ready;
    assign write_bin_next = write_clear ? '0 : write_bin + PW'(push);

    always_ff @(posedge wr_clk) begin
        write_bin <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end

    always_ff @(posedge wr_clk) begin
        if (push) begin
            entries[write_bin[AW-1:0]] <= wr_data;
        end
    end

    // READ SIDE HANDSHAKE
    // A request with a new phase is acknowledged even while an acknowledge is up, and
    // clears the pointer again, which is harmless while the side is closed.
    assign request_new = flush_request_sync & (request_phase_sync != ack_phase);
    assign read_clear = ~both_reset_read & request_new;

    always_ff @(posedge rd_clk) begin
        if (both_reset_read) begin
            rd_open <= 1'b0;
            reset_request <= 1'b1;
            flush_ack <= 1'b0;
            ack_phase <= request_phase_sync;
        end else if (request_new) begin
            rd_open <= 1'b0;
            reset_request <= 1'b0;
            flush_ack <= 1'b1;
            ack_phase <= request_phase_sync;
        end else if (flush_ack) begin
            if (!flush_request_sync && rd_rst_n) begin
                flush_ack <= 1'b0;
                rd_open <= 1'b1;
            end
        end else if (rd_open && !rd_rst_n) begin
            rd_open <= 1'b0;
            reset_request <= 1'b1;
        end
    end

    // READ POINTER
    // The pointer is only cleared on entry to the acknowledge, while the write
    // side holds its request and is closed.
    assign empty = (read_gray == write_gray_sync);
    assign rd_valid = rd_open & ~empty & rd_rst_n;
    assign pop = rd_valid & rd_ready;
    assign read_bin_next = read_clear ? '0 : read_bin + PW'(pop);

    always_ff @(posedge rd_clk) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end

    // An entry is read in rd_clk only after its pointer update has passed the
    // synchronizer, so the storage flops are stable when they are selected.
    assign rd_data = entries[read_bin[AW-1:0]];

endmodule
