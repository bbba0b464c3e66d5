// ===========================================================================
// reset_sync.sv    Reset level synchronizer with scan bypass
// ===========================================================================

module reset_sync (
    input  clk,
    input  rst_n_async,
    input  scan_mode,
    output rst
);

    reg first_stage;
    reg second_stage;

    // No asynchronous reset, because no scan flop of the kit has one.
    always @(posedge clk) begin
        first_stage <= ~rst_n_async;
        second_stage <= first_stage;
    end

    assign rst = scan_mode ? ~rst_n_async : second_stage;

endmodule
