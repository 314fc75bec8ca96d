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

    // The macro is not on a scan chain, so it is kept idle while the chains shift.
    assign chip_enable  = ce & ~scan_en;
    assign write_enable = we & ~scan_en;

    fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
