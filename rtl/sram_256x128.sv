// ===========================================================================
// sram_256x128.sv    Wide memory wrapper with registered read
// ===========================================================================

module sram_256x128 (
    input          clk,
    input          scan_en,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    wire [127:0] macro_rdata;
    reg  [127:0] read_word;
    wire         macro_clk;

    // Macro clock gate
    clock_gate u_macro_gate (
        .clk     (clk),
        .enable  (ce),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram_256x128 u_macro (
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
