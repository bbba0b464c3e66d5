// ===========================================================================
// coef_bank.sv    Coefficient register file wrapper
// ===========================================================================

module coef_bank (
    input         clk,
    input         scan_en,
    input         ren,
    input  [4:0]  raddr,
    output [45:0] rdata,
    input         wen,
    input  [4:0]  waddr,
    input  [45:0] wdata
);

    wire [45:0] macro_rdata;
    reg  [45:0] read_word;
    wire        read_clk;
    wire        write_clk;

    // Port clock gates
    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (ren),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (wen),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    fakeregfile_32x46 u_macro (
        .rclk      (read_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (macro_rdata),
        .wclk      (write_clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({46{1'b1}})
    );

    // Read data register, no reset
    always @(posedge clk) begin
        read_word <= macro_rdata;
    end

    assign rdata = read_word;

endmodule
