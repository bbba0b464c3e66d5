// ===========================================================================
// train_capture.sv    Retrain control and training window capture
// ===========================================================================

module train_capture #(
    parameter LINEAR_TAPS = 32
) (
    input          clk,
    input          rst,
    input          scan_en,

    // Real-time path
    input          est_start,
    input  [15:0]  est_num,
    input          est_mark,
    input          psi_valid,
    input  [15:0]  psi_num,
    input  [71:0]  psi_data,
    input          rxs_valid,
    input  [15:0]  rxs_num,
    input  [27:0]  rxs_data,
    input          train_start,
    input          arm,
    input          enable,

    // Retrain status
    output         armed,
    output         busy,
    output         done,
    output         fail,
    output [1:0]   fail_cause,
    output [31:0]  retrain_cycles,
    output         lms_block,
    output         commit,
    output         new_t_valid,

    // Gated clocks of the training path and the solver
    output         train_clk,
    output         solver_clk,

    // Phase control
    output         gram_start,
    output         gram_mode,
    input          gram_done,
    output         solver_start,
    output         solver_mode,
    input          solver_done,
    input          solver_pivot_fail,

    // Capture memory access from the Gram engine
    input          capture_ce,
    input          capture_we,
    input  [7:0]   capture_addr,
    input  [127:0] capture_wdata,
    output [127:0] capture_rdata
);

endmodule
