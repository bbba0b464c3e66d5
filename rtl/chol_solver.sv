// ===========================================================================
// chol_solver.sv    Cholesky factor, substitution and coefficient write
// ===========================================================================

module chol_solver #(
    parameter LINEAR_TAPS = 32
) (
    input          clk,
    input          rst,

    // Phase control
    input          start,
    input          mode,
    output         done,
    output         pivot_fail,

    // Configuration
    input  [30:0]  dload,
    input          active_page,

    // Gram memory access
    output         ram_ce,
    output         ram_we,
    output [1:0]   ram_select,
    output [7:0]   ram_addr,
    output [127:0] ram_wdata,
    input  [127:0] ram_rdata,

    // New transform
    output [31:0]  new_t21,
    output [31:0]  new_t31,
    output [31:0]  new_t32,

    // Coefficient write to the idle page
    output         cw_valid,
    output [1:0]   cw_lane,
    output [4:0]   cw_addr,
    output [45:0]  cw_data
);

endmodule
