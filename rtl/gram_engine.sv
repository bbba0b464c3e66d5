// ===========================================================================
// gram_engine.sv    Order covariance, decorrelation and Gram matrix
// ===========================================================================

module gram_engine #(
    parameter LINEAR_TAPS = 32
) (
    input          clk,
    input          rst,

    // Phase control
    input          start,
    input          mode,
    output         done,

    // Capture memory
    output         capture_ce,
    output         capture_we,
    output [7:0]   capture_addr,
    output [127:0] capture_wdata,
    input  [127:0] capture_rdata,

    // Transform for the decorrelation
    input  [31:0]  t21,
    input  [31:0]  t31,
    input  [31:0]  t32,

    // Gram memory access from the solver
    input          solver_ram_ce,
    input          solver_ram_we,
    input  [1:0]   solver_ram_select,
    input  [7:0]   solver_ram_addr,
    input  [127:0] solver_ram_wdata,
    output [127:0] solver_ram_rdata
);

endmodule
