// ===========================================================================
// sram_256x32.sv    Delay memory wrapper with registered read
// ===========================================================================

module sram_256x32 (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata
);

    wire [31:0] macro_rdata;
    reg  [31:0] read_word;
    wire        macro_clk;

    // Macro clock gate
    clock_gate u_macro_gate (
        .clk     (clk),
        .enable  (ce),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (macro_rdata)
    );

    // Read data register, no reset
    always @(posedge clk) begin
        read_word <= macro_rdata;
    end

    assign rdata = read_word;

endmodule
