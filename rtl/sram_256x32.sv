// Single-port 256x32 sample or twiddle memory around the kit macro.
module sram_256x32 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        scan_en
);

    logic chip_enable;
    logic write_enable;
    logic macro_clock;

    // The macro is not on a scan chain, so it is kept idle while the chains shift.
    assign chip_enable  = ce & ~scan_en;
    assign write_enable = we & ~scan_en;

    // MACRO CLOCK GATE
    // The macro draws clock power on every edge of its clock pin, enabled or not, so
    // its clock runs only in a cycle that reads or writes it. The test enable is tied
    // low, so that the clock also stays stopped while the chains shift.
    clock_gate u_gate (
        .clk     (clk),
        .en      (chip_enable),
        .test_en (1'b0),
        .gclk    (macro_clock)
    );

    fakeram7_256x32 u_ram (
        .clk     (macro_clock),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
