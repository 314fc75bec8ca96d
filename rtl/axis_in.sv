// Input sample FIFO for the AXI4-Stream slave port, with the frame length check.
module axis_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         early_rst_n,
    input  logic         s_axis_tvalid,
    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,
    input  logic         pop,
    output logic [127:0] pop_data,
    output logic         empty,
    output logic [3:0]   count,
    input  logic [8:0]   frame_beats,
    output logic         tlast_err
);

    localparam int DEPTH = 8;

    logic [127:0] beats [DEPTH];
    logic [2:0]   write_index;
    logic [2:0]   read_index;
    logic [3:0]   level;
    logic [3:0]   level_next;
    logic         room;            // registered copy of level below DEPTH, the port's tready
    logic         push;
    logic         take;
    logic [9:0]   frame_position;  // beats since the last tlast, held at 512
    logic         frame_end;

    // HANDSHAKE
    assign s_axis_tready = room;
    assign push = s_axis_tvalid & s_axis_tready;
    assign take = pop & ~empty;

    // OCCUPANCY
    assign level_next = level + {3'd0, push} - {3'd0, take};
    assign count = level;
    assign empty = (level == 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index <= '0;
            level <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 3'd1;
            end
            if (take) begin
                read_index <= read_index + 3'd1;
            end
            level <= level_next;
        end
    end

    // Room is cleared by the early reset, one edge before the FIFO, so no beat is
    // taken at the edge at which the FIFO is emptied.
    always_ff @(posedge clk) begin
        if (!early_rst_n) begin
            room <= 1'b0;
        end else begin
            room <= (level_next != 4'(DEPTH));
        end
    end

    // STORAGE
    always_ff @(posedge clk) begin
        if (push) begin
            beats[write_index] <= s_axis_tdata;
        end
    end

    // An empty FIFO gives zeros, which is what an underrun writes to the banks.
    assign pop_data = empty ? '0 : beats[read_index];

    // FRAME CHECK
    // The position stops at 512, past any frame length, so that a missing tlast
    // reports once and the next beat with tlast reports again.
    assign frame_end = (frame_position == {1'b0, frame_beats});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_position <= '0;
            tlast_err <= 1'b0;
        end else begin
            tlast_err <= push & (s_axis_tlast != frame_end);
            if (push) begin
                if (s_axis_tlast) begin
                    frame_position <= '0;
                end else if (!frame_position[9]) begin
                    frame_position <= frame_position + 10'd1;
                end
            end
        end
    end

endmodule
