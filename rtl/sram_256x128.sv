// ===========================================================================
// sram_256x128.sv    Wide memory wrapper with registered read
// ===========================================================================

module sram_256x128 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    wire [127:0] macro_rdata;
    reg  [127:0] read_word;

    fakeram_256x128 u_macro (
        .clk     (clk),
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
