// Holds both resets from time zero with idle inputs, releases them and checks that no control output is unknown.
`timescale 1ns/1ps

module reset_x_tb;

    localparam realtime CLK_PERIOD  = 1.25ns;
    localparam realtime HCLK_PERIOD = 2.5ns;
    localparam realtime HCLK_OFFSET = 0.37ns;     // hclk is asynchronous, so its edges are kept off clk's
    localparam int  RESET_CYCLES = 24;        // clk cycles with rst_n low
    localparam int  BUS_RESET_CYCLES = 10;    // hclk cycles with hresetn low, 20 ns together with rst_n at least
    localparam int  RUN_CYCLES = 400;         // clk cycles after both releases

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         bus_reset_seen;
    logic         running;

    logic         bundle_ready;
    logic         s_axis_tready;
    logic         m_axis_tvalid;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tlast;
    logic         hreadyout;
    logic [31:0]  hrdata;
    logic         hresp;
    logic [7:0]   scan_out;

    int           faults = 0;
    int           unknown_count [string];
    int           wrong_count [string];
    realtime      first_seen [string];

    // DESIGN
    // Inputs are at their idle levels for the whole run: no bundle, no stream beat,
    // an idle AHB-Lite bus with hready high, and functional mode.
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
        .hsel          (1'b0),
        .haddr         (32'd0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'b010),
        .hburst        (3'b000),
        .hprot         (4'b0011),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hrdata        (hrdata),
        .hresp         (hresp),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // CLOCKS
    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(HCLK_OFFSET);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // CHECKS
    task automatic expect_known(string name, logic value);
        if ($isunknown(value)) begin
            note(name, "unknown", unknown_count);
        end
    endtask

    task automatic expect_value(string name, logic [31:0] value, logic [31:0] wanted);
        if (value !== wanted) begin
            note(name, "wrong", wrong_count);
        end
    endtask

    task automatic note(string name, string kind, ref int counts [string]);
        string key;
        key = {name, " ", kind};
        if (!counts.exists(name)) begin
            counts[name] = 0;
            first_seen[key] = $realtime;
        end
        counts[name]++;
    endtask

    // The three handshakes are low from the third clk edge that samples rst_n low.
    int low_edges = 0;

    always @(posedge clk) begin
        low_edges <= rst_n ? 0 : low_edges + 1;
    end

    always @(negedge clk) begin
        if (!rst_n && low_edges >= 3) begin
            expect_value("bundle_ready in reset", 32'(bundle_ready), 32'd0);
            expect_value("s_axis_tready in reset", 32'(s_axis_tready), 32'd0);
            expect_value("m_axis_tvalid in reset", 32'(m_axis_tvalid), 32'd0);
        end
    end

    // Bus outputs in reset, once the synchronous reset has had an hclk edge.
    always @(negedge hclk) begin
        if (!hresetn && bus_reset_seen) begin
            expect_value("hreadyout in reset", 32'(hreadyout), 32'd1);
            expect_value("hresp in reset", 32'(hresp), 32'd0);
            expect_value("hrdata in reset", hrdata, 32'd0);
        end
    end

    always @(negedge clk) begin
        if (running) begin
            expect_known("bundle_ready", bundle_ready);
            expect_known("s_axis_tready", s_axis_tready);
            expect_known("m_axis_tvalid", m_axis_tvalid);
            expect_known("m_axis_tlast", m_axis_tlast);
            expect_value("scan_out", 32'(scan_out), 32'd0);
        end
    end

    always @(negedge hclk) begin
        if (running) begin
            expect_known("hreadyout", hreadyout);
            expect_known("hresp", hresp);
        end
    end

    // A run that hangs ends here instead of at the wrapper's time-out.
    initial begin
        #(2 * (RESET_CYCLES + RUN_CYCLES) * CLK_PERIOD + 100ns);
        $fatal(1, "reset x: the sequence did not finish");
    end

    // SEQUENCE
    initial begin
        running = 1'b0;
        bus_reset_seen = 1'b0;

        repeat (2) @(posedge hclk);
        bus_reset_seen = 1'b1;

        // hresetn is released just after an hclk edge, as the bus system does, and
        // rst_n later at a time of no relation to either clock.
        repeat (BUS_RESET_CYCLES - 2) @(posedge hclk);
        #0.2ns hresetn = 1'b1;
        #(RESET_CYCLES * CLK_PERIOD - $realtime + 0.41ns);
        rst_n = 1'b1;

        // Both resets are out once the core has had its two edges and the bus port has
        // had time to see the core's release.
        repeat (2) @(posedge clk);
        repeat (8) @(posedge hclk);
        running = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);

        // IDLE LEVELS
        // With nothing offered and nothing running, the cluster takes bundles and
        // beats, sends none, and the bus port is ready with an OKAY response.
        @(negedge clk);
        expect_value("bundle_ready at rest", 32'(bundle_ready), 32'd1);
        expect_value("s_axis_tready at rest", 32'(s_axis_tready), 32'd1);
        expect_value("m_axis_tvalid at rest", 32'(m_axis_tvalid), 32'd0);
        @(negedge hclk);
        expect_value("hreadyout at rest", 32'(hreadyout), 32'd1);
        expect_value("hresp at rest", 32'(hresp), 32'd0);

        // CROSSING STATE
        expect_known("request fifo write open", dut.u_ahb.u_request_fifo.wr_open);
        expect_known("request fifo read open", dut.u_ahb.u_request_fifo.rd_open);
        expect_known("request fifo phases", dut.u_ahb.u_request_fifo.request_phase ^ dut.u_ahb.u_request_fifo.ack_phase);
        expect_known("answer fifo write open", dut.u_ahb.u_answer_fifo.wr_open);
        expect_known("answer fifo read open", dut.u_ahb.u_answer_fifo.rd_open);
        expect_known("answer fifo phases", dut.u_ahb.u_answer_fifo.request_phase ^ dut.u_ahb.u_answer_fifo.ack_phase);
        expect_known("req_valid", dut.u_ahb.req_valid);
        expect_value("request fifo open both sides", 32'({dut.u_ahb.u_request_fifo.wr_open, dut.u_ahb.u_request_fifo.rd_open}), 32'd3);
        expect_value("answer fifo open both sides", 32'({dut.u_ahb.u_answer_fifo.wr_open, dut.u_ahb.u_answer_fifo.rd_open}), 32'd3);

        // RESET AGAIN
        // A fall of rst_n between clk edges is sampled by the next edge (edge 1). The
        // handshakes are still up after edge 2 and low after edge 3.
        @(posedge clk);
        #(CLK_PERIOD / 4) rst_n = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        expect_value("bundle_ready after edge 2", 32'(bundle_ready), 32'd1);
        expect_value("s_axis_tready after edge 2", 32'(s_axis_tready), 32'd1);
        @(negedge clk);
        expect_value("bundle_ready after edge 3", 32'(bundle_ready), 32'd0);
        expect_value("s_axis_tready after edge 3", 32'(s_axis_tready), 32'd0);
        expect_value("m_axis_tvalid after edge 3", 32'(m_axis_tvalid), 32'd0);

        // RESULT
        foreach (unknown_count[name]) begin
            $display("output %s unknown %0d first %0.3f ns", name, unknown_count[name], first_seen[{name, " unknown"}]);
            faults++;
        end
        foreach (wrong_count[name]) begin
            $display("output %s wrong %0d first %0.3f ns", name, wrong_count[name], first_seen[{name, " wrong"}]);
            faults++;
        end
        $display("data m_axis_tdata unknown bits %0d, hrdata unknown bits %0d",
                 count_unknown(m_axis_tdata), count_unknown(128'(hrdata)));
        if (faults != 0) begin
            $error("reset x: %0d outputs unknown or wrong", faults);
        end else begin
            $display("reset x: control outputs known over %0d cycles after reset", RUN_CYCLES);
        end
        $finish;
    end

    function automatic int count_unknown(logic [127:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 128; i++) begin
            if ($isunknown(value[i])) begin
                count++;
            end
        end
        return count;
    endfunction

endmodule
