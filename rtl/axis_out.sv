// Output sample FIFO for the AXI4-Stream master port.
module axis_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         early_rst_n,
    input  logic         push,
    input  logic [127:0] push_data,
    output logic         full,
    output logic [3:0]   count,
    input  logic [8:0]   frame_beats,
    output logic         m_axis_tvalid,
    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready
);

    // The head beat sits in the output register and the other seven wait in a ring,
    // so the port is driven straight from flops and the FIFO holds exactly 8 beats.
    localparam int RING = 7;

    logic [128:0] ring [RING];       // tlast in bit 128
    logic [2:0]   write_index;
    logic [2:0]   read_index;
    logic [2:0]   ring_level;
    logic [3:0]   level;
    logic         head_valid;
    logic [8:0]   frame_position;
    logic         frame_end;
    logic         accept;
    logic         send;
    logic         head_free;
    logic         head_from_ring;
    logic         head_from_push;
    logic         ring_write;
    logic [128:0] ring_head;

    // HANDSHAKE
    assign m_axis_tvalid = head_valid;
    assign send = m_axis_tvalid & m_axis_tready;
    assign accept = push & ~full;

    // STEERING
    assign head_free = ~head_valid | send;
    assign head_from_ring = head_free & (ring_level != 3'd0);
    assign head_from_push = head_free & (ring_level == 3'd0) & accept;
    assign ring_write = accept & ~head_from_push;

    // OCCUPANCY
    assign count = level;
    assign full = (level == 4'd8);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            level <= '0;
            ring_level <= '0;
            write_index <= '0;
            read_index <= '0;
        end else begin
            level <= level + {3'd0, accept} - {3'd0, send};
            ring_level <= ring_level + {2'd0, ring_write} - {2'd0, head_from_ring};
            if (ring_write) begin
                write_index <= (write_index == 3'(RING - 1)) ? 3'd0 : write_index + 3'd1;
            end
            if (head_from_ring) begin
                read_index <= (read_index == 3'(RING - 1)) ? 3'd0 : read_index + 3'd1;
            end
        end
    end

    // The head is emptied by the early reset, one edge before the ring, so no beat
    // is sent at the edge at which the FIFO is emptied.
    always_ff @(posedge clk) begin
        if (!early_rst_n) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= head_from_ring | head_from_push;
        end
    end

    // FRAME MARKING
    // A frame ends at the first beat at or past the programmed length, so that a
    // shorter FRAME written in mid-frame ends the frame instead of running to 512.
    assign frame_end = (frame_position >= frame_beats);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_position <= '0;
        end else if (accept) begin
            frame_position <= frame_end ? 9'd0 : frame_position + 9'd1;
        end
    end

    // STORAGE
    always_ff @(posedge clk) begin
        if (ring_write) begin
            ring[write_index] <= {frame_end, push_data};
        end
    end

    // Select by compare, so that no index past the seven entries is ever read.
    always_comb begin
        ring_head = '0;
        for (int entry = 0; entry < RING; entry++) begin
            if (read_index == 3'(entry)) begin
                ring_head = ring[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
        end else if (head_from_ring) begin
            m_axis_tlast <= ring_head[128];
        end else if (head_from_push) begin
            m_axis_tlast <= frame_end;
        end
    end

    always_ff @(posedge clk) begin
        if (head_from_ring) begin
            m_axis_tdata <= ring_head[127:0];
        end else if (head_from_push) begin
            m_axis_tdata <= push_data;
        end
    end

endmodule
