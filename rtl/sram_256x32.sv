// ===========================================================================
// sram_256x32.sv    Delay memory wrapper with registered read
// ===========================================================================

module sram_256x32 (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata
);

    wire [31:0] macro_rdata;
    reg  [31:0] read_word;

    fakeram7_256x32 u_macro (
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
