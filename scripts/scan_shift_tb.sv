// Shifts a pseudo-random pattern through every scan chain of the netlist and checks it at the chain's output.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam int  COMPARED_BITS = 256;      // at least, at each output once its chain is full
    localparam realtime PERIOD = 10ns;        // shift rate, 100 MHz

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int   length [CHAINS];
    bit   inverted [CHAINS];
    bit   pattern [CHAINS][$];
    int   compared [CHAINS];
    int   mismatches [CHAINS];
    int   unknown [CHAINS];
    int   first_miss [CHAINS];
    int   cycles;
    int   failed;
    int   macros = 0;                 // SRAM macros with a clock counter bound in
    int   macro_edges = 0;            // their clock edges while scan_en is high
    int   macro_not_low = 0;          // shift cycles with a macro clock pin not low

    // DESIGN
    // scan_dut is written by the check: it holds the netlist with scan_en high, both
    // clock ports on clock and every other input at its idle level.
    scan_dut dut (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #(PERIOD / 2) clock = ~clock;

    // PATTERN
    // A 32-bit xorshift per chain, seeded apart, so that two chains that are swapped
    // or joined do not give the same stream.
    function automatic bit [31:0] next_state(bit [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        bit [31:0] state [CHAINS];

        // CHAIN DESCRIPTION
        cycles = 0;
        for (int k = 0; k < CHAINS; k++) begin
            string name;
            int    value;
            name = $sformatf("chain_length%0d=%%d", k);
            if (!$value$plusargs(name, length[k]) || length[k] < 1) begin
                $fatal(1, "scan shift: no length for chain %0d", k);
            end
            name = $sformatf("chain_inverted%0d=%%d", k);
            if (!$value$plusargs(name, value)) begin
                $fatal(1, "scan shift: no polarity for chain %0d", k);
            end
            inverted[k] = value[0];
            if (length[k] + COMPARED_BITS > cycles) begin
                cycles = length[k] + COMPARED_BITS;
            end
            state[k] = 32'h9e37_79b9 * (k + 1);
            compared[k] = 0;
            mismatches[k] = 0;
            unknown[k] = 0;
            first_miss[k] = -1;
        end

        // The first four bits of every pattern are 0011, then the generator follows.
        for (int k = 0; k < CHAINS; k++) begin
            pattern[k] = {1'b0, 1'b0, 1'b1, 1'b1};
            while (pattern[k].size() < cycles) begin
                state[k] = next_state(state[k]);
                pattern[k].push_back(state[k][31]);
            end
        end

        // SHIFT
        // Bit t of a pattern is driven before rising edge t+1 and sampled at the falling
        // edge after it. After edge t the last flop of a chain of length L holds bit
        // t-L+1 of its pattern, inverted when the chain inverts an odd number of times.
        for (int k = 0; k < CHAINS; k++) begin
            scan_in[k] = pattern[k][0];
        end
        for (int t = 0; t < cycles; t++) begin
            @(negedge clock);
            for (int k = 0; k < CHAINS; k++) begin
                int source;
                source = t - length[k] + 1;
                if (source >= 0) begin
                    compared[k]++;
                    if ($isunknown(scan_out[k])) begin
                        unknown[k]++;
                    end
                    if (scan_out[k] !== (pattern[k][source] ^ inverted[k])) begin
                        mismatches[k]++;
                        if (first_miss[k] < 0) begin
                            first_miss[k] = t + 1;
                        end
                    end
                end
            end
            if (t + 1 < cycles) begin
                for (int k = 0; k < CHAINS; k++) begin
                    scan_in[k] = pattern[k][t + 1];
                end
            end
        end

        // RESULT
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d first_miss %0d",
                     k, length[k], inverted[k], compared[k], mismatches[k], unknown[k], first_miss[k]);
            if (mismatches[k] != 0 || compared[k] < COMPARED_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("scan shift: %0d of %0d chains did not shift their pattern", failed, CHAINS);
        end else begin
            $display("scan shift: all %0d chains shifted their pattern", CHAINS);
        end

        // MACRO CLOCKS
        $display("macro clocks: %0d macros, %0d rising edges and %0d cycles not low while scan_en is high",
                 macros, macro_edges, macro_not_low);
        if (macro_edges != 0 || macro_not_low != 0) begin
            $error("scan shift: the SRAM macro clocks were not held low while the chains shifted");
        end
        $finish;
    end

endmodule

// MACRO CLOCK COUNTER
// The macros are on no chain, and their clock gates must hold their clock pins low
// while the chains shift. Each counter prints its own line when the run ends.
module scan_macro_clock (
    input wire clk
);

    int edges = 0;
    int not_low = 0;

    initial scan_shift_tb.macros++;

    always @(posedge clk) begin
        if (scan_shift_tb.dut.dut.scan_en === 1'b1) begin
            edges++;
            scan_shift_tb.macro_edges++;
        end
    end

    // A pin that stays unknown has no edge to count, so the pin is also sampled in
    // the high phase of every shift cycle.
    always @(posedge scan_shift_tb.clock) begin
        #(scan_shift_tb.PERIOD / 4);
        if (scan_shift_tb.dut.dut.scan_en === 1'b1 && clk !== 1'b0) begin
            not_low++;
            scan_shift_tb.macro_not_low++;
        end
    end

    final $display("macro_clock %m edges %0d not_low %0d", edges, not_low);

endmodule

bind fakeram7_256x32 scan_macro_clock u_shift_clock (
    .clk (clk)
);
