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
    input  [7:0]   delay,
    input  [30:0]  dload,
    input          drop_enable,

    // Retrain status
    output reg     armed,
    output         busy,
    output reg     done,
    output reg     fail,
    output reg [1:0]  fail_cause,
    output reg [31:0] retrain_cycles,
    output reg     lms_block,
    output reg     commit,
    output reg     new_t_valid,
    output reg [30:0] solve_dload,
    output reg     solve_drop,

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

    // Window and wait in samples
    localparam integer WINDOW = 256;
    localparam integer WAIT   = 6400;
    localparam [15:0]  COMMIT_DISTANCE = WINDOW + WAIT;
    localparam [15:0]  LMS_DELAY = 16'd6;

    // Transform release, counted from the cycle that completes the window.
    // The last received sample reaches this unit 1 cycle after the edge that
    // samples it at the port, the last basis word 14 cycles after its
    // transmit sample, and the transform is due 1,360 cycles after the later
    // of the two port edges.
    localparam [10:0]  TRANSFORM_WAIT_LAST = 11'd1362;
    localparam [3:0]   PSI_LATE_LIMIT      = 4'd13;

    // Failure causes
    localparam [1:0] CAUSE_PIVOT   = 2'd1;
    localparam [1:0] CAUSE_CAPTURE = 2'd2;
    localparam [1:0] CAUSE_TIMEOUT = 2'd3;

    // Retrain phases
    localparam [2:0] P_IDLE     = 3'd0;
    localparam [2:0] P_CAPTURE  = 3'd1;
    localparam [2:0] P_COV      = 3'd2;
    localparam [2:0] P_SOLVE3   = 3'd3;
    localparam [2:0] P_GRAM     = 3'd4;
    localparam [2:0] P_SOLVEN   = 3'd5;
    localparam [2:0] P_FINISHED = 3'd6;

    // Estimate tracking
    localparam [1:0] TRACK_OFF   = 2'd0;
    localparam [1:0] TRACK_FIRST = 2'd1;
    localparam [1:0] TRACK_ON    = 2'd2;

    // -----------------------------------------------------------------------
    // Retrain controller, free-running clock
    // -----------------------------------------------------------------------

    reg  [2:0]  phase;
    reg         enable_seen;
    reg  [1:0]  track;
    reg         window_known;
    reg  [15:0] window_start;
    reg         capture_failed;
    reg         pivot_failed;
    reg  [8:0]  psi_next;
    reg  [8:0]  rx_next;
    reg  [31:0] cycle_count;
    reg         pause_tail;
    reg  [15:0] paused_window;
    reg  [7:0]  delay_above_3;
    reg  [15:0] expected_start;
    reg         train_run_seen;
    reg         solver_run_seen;
    reg  [2:0]  shadow_count;
    reg  [10:0] transform_wait;
    reg         transform_solved;
    wire        writer_idle;

    wire        enable_fall   = enable_seen & ~enable;

    // A retrain is busy from its start to its commit or abandon
    assign busy = (phase != P_IDLE);
    wire        train_run     = (phase != P_IDLE) && (phase != P_FINISHED);
    wire        solver_run    = (phase == P_SOLVE3) || (phase == P_SOLVEN);
    wire        capturing     = (phase == P_CAPTURE) & window_known & ~capture_failed;

    // Positions against the window, modulo 2^16
    wire [15:0] est_in_window  = est_num - window_start;
    wire [15:0] est_to_commit  = est_in_window - COMMIT_DISTANCE;
    wire [15:0] est_to_resume  = est_num - paused_window - (COMMIT_DISTANCE + LMS_DELAY);
    wire [15:0] est_to_expected = est_num - expected_start;
    wire [15:0] psi_in_window  = psi_num - window_start;
    wire [15:0] rx_in_window   = rxs_num - window_start;

    // The last estimate number is kept in the start register that is free:
    // window_start until the window is known, expected_start after it, so
    // the distance to it is one of the two positions above
    wire [15:0] est_to_last    = window_known ? est_to_expected : est_in_window;
    wire        gap            = (track == TRACK_ON) && (est_to_last != 16'd1);

    // Commit point: first estimate started at or after ec
    wire        commit_point   = est_start & busy & window_known & ~est_to_commit[15];
    wire [1:0]  commit_cause   = capture_failed ? CAUSE_CAPTURE
                               : (phase != P_FINISHED) ? CAUSE_TIMEOUT
                               : pivot_failed ? CAUSE_PIVOT
                               : (shadow_count != 3'd7) ? CAUSE_TIMEOUT : 2'd0;
    wire [15:0] est_to_new_end = est_in_window - (COMMIT_DISTANCE + LMS_DELAY);

    // The new transform is released a fixed time after the complete window,
    // however early the order covariance and the 3x3 end
    wire        transform_ready = transform_solved
                                | ((phase == P_SOLVE3) & solver_done & ~solver_pivot_fail);
    wire        transform_due   = (transform_wait == TRANSFORM_WAIT_LAST);

    // Window samples accepted for the capture memory
    wire        psi_in      = psi_valid & capturing & (psi_in_window < 16'(WINDOW));
    wire        psi_skip    = psi_valid & capturing & ~psi_in_window[15] & (psi_next < 9'(WINDOW))
                            & ((psi_in_window >= 16'(WINDOW)) | (psi_in_window[8:0] != psi_next));
    wire        rx_in       = rxs_valid & capturing & (rx_in_window < 16'(WINDOW));
    wire        rx_skip     = rxs_valid & capturing & ~rx_in_window[15] & (rx_next < 9'(WINDOW))
                            & ((rx_in_window >= 16'(WINDOW)) | (rx_in_window[8:0] != rx_next));
    wire        psi_accept  = psi_in & ~psi_skip;
    wire        rx_accept   = rx_in & ~rx_skip;
    wire        window_full = (psi_next == 9'(WINDOW)) & (rx_next == 9'(WINDOW));

    // The cycle whose accepted sample completes the window
    wire        psi_last    = psi_accept & (psi_next == 9'(WINDOW - 1));
    wire        rx_last     = rx_accept & (rx_next == 9'(WINDOW - 1));
    wire        psi_done    = (psi_next == 9'(WINDOW)) | psi_last;
    wire        rx_done     = (rx_next == 9'(WINDOW)) | rx_last;
    wire        window_done = ~window_full & psi_done & rx_done & ~capture_failed;

    // A mark counts only on the estimate numbered e0. The delay memory keeps
    // the marks of abandoned retrains, and a dropped transmit sample leaves
    // its address holding one of them.
    wire        start_marked = est_mark & (delay_above_3 == 8'd0);
    wire        e0_marked    = est_mark & (est_to_expected == 16'd0);

    // LMS pause from e0 to ec + 5
    wire        paused_now  = (busy & window_known)
                            | (busy & ~window_known & (track != TRACK_OFF) & ~est_to_expected[15])
                            | (train_start & armed & ~busy & start_marked)
                            | (pause_tail & est_to_resume[15])
                            | (commit_point & est_to_new_end[15]);

    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
            fail_cause <= 2'd0;
            retrain_cycles <= 32'd0;
            lms_block <= 1'b0;
            commit <= 1'b0;
            new_t_valid <= 1'b0;
            solve_dload <= 31'd0;
            solve_drop <= 1'b0;
            phase <= P_IDLE;
            enable_seen <= 1'b0;
            track <= TRACK_OFF;
            window_known <= 1'b0;
            window_start <= 16'd0;
            capture_failed <= 1'b0;
            pivot_failed <= 1'b0;
            psi_next <= 9'd0;
            rx_next <= 9'd0;
            cycle_count <= 32'd0;
            pause_tail <= 1'b0;
            paused_window <= 16'd0;
            delay_above_3 <= 8'd0;
            expected_start <= 16'd0;
            train_run_seen <= 1'b0;
            solver_run_seen <= 1'b0;
            shadow_count <= 3'd0;
            transform_wait <= 11'd0;
            transform_solved <= 1'b0;
        end else begin
            enable_seen <= enable;
            // The register file keeps DELAY at 3 or more
            if (enable && !enable_seen) begin
                delay_above_3 <= delay - 8'd3;
            end
            train_run_seen <= train_run;
            solver_run_seen <= solver_run;
            done <= 1'b0;
            fail <= 1'b0;
            commit <= 1'b0;
            lms_block <= est_start & paused_now;
            cycle_count <= cycle_count + 32'd1;

            // Arming and start
            if (arm && !busy) begin
                armed <= 1'b1;
            end
            if (train_start && armed && !busy) begin
                armed <= 1'b0;
                fail_cause <= 2'd0;
                phase <= P_CAPTURE;
                cycle_count <= 32'd1;
                window_known <= 1'b0;
                capture_failed <= 1'b0;
                pivot_failed <= 1'b0;
                psi_next <= 9'd0;
                rx_next <= 9'd0;
                shadow_count <= 3'd0;
                transform_solved <= 1'b0;
                // e0 = m0 + D, where the retrain's own estimate is m0 + 3
                expected_start <= est_num + {8'd0, delay_above_3};
                if (est_start) begin
                    track <= TRACK_ON;
                    window_start <= est_num;
                end
                // At D = 3 the marked reference is read with its own sample,
                // so its estimate starts in the same cycle as the retrain.
                if (est_start && start_marked) begin
                    window_known <= 1'b1;
                    expected_start <= est_num;
                end
                if (!est_start) begin
                    track <= TRACK_FIRST;
                end
            end

            // Transmit numbering through the window: a missing estimate
            // number is a dropped transmit sample
            if (est_start && busy) begin
                if (track == TRACK_FIRST) begin
                    track <= TRACK_ON;
                end
                if (track != TRACK_OFF && window_known) begin
                    expected_start <= est_num;
                end
                if (track != TRACK_OFF && !window_known) begin
                    window_start <= est_num;
                end
                if (gap) begin
                    capture_failed <= 1'b1;
                end
                if (!window_known && track != TRACK_OFF) begin
                    if (e0_marked) begin
                        window_known <= 1'b1;
                        window_start <= est_num;
                        expected_start <= est_num;
                    end else if (track == TRACK_ON && !est_to_expected[15]) begin
                        // The marked estimate was never started, because its
                        // transmit sample was dropped
                        window_known <= 1'b1;
                        window_start <= expected_start;
                        expected_start <= est_num;
                        capture_failed <= 1'b1;
                    end
                end
                if (window_known && track == TRACK_ON && !est_in_window[15] && est_in_window >= 16'(WINDOW - 1)) begin
                    track <= TRACK_OFF;
                end
            end

            // The tap line's seven shadow words are formed under the new
            // transform only by estimates started after it was solved, so the
            // commit needs seven of them.
            if (est_start && new_t_valid && shadow_count != 3'd7) begin
                shadow_count <= shadow_count + 3'd1;
            end

            // Window capture
            if (psi_accept) begin
                psi_next <= psi_next + 9'd1;
            end
            if (rx_accept) begin
                rx_next <= rx_next + 9'd1;
            end
            if (psi_skip || rx_skip) begin
                capture_failed <= 1'b1;
            end

            // Transform release. Until the window is complete the count is
            // the age of the last received sample, up to the limit, and it is
            // held in the cycle that completes the window.
            if (train_start && armed && !busy) begin
                transform_wait <= 11'd0;
            end else if (window_full) begin
                if (!transform_due) begin
                    transform_wait <= transform_wait + 11'd1;
                end
            end else if (rx_last && !window_done) begin
                transform_wait <= 11'd1;
            end else if (!window_done && transform_wait != 11'd0 && transform_wait != 11'(PSI_LATE_LIMIT)) begin
                transform_wait <= transform_wait + 11'd1;
            end
            if (transform_due && transform_ready) begin
                new_t_valid <= 1'b1;
            end

            // Compute phases
            case (phase)
                P_CAPTURE: begin
                    if (capture_failed) begin
                        phase <= P_FINISHED;
                    end else if (window_full && writer_idle) begin
                        phase <= P_COV;
                        solve_dload <= dload;
                        solve_drop <= drop_enable;
                    end
                end
                P_COV: begin
                    if (gram_done) begin
                        phase <= P_SOLVE3;
                    end
                end
                P_SOLVE3: begin
                    if (solver_done) begin
                        if (solver_pivot_fail) begin
                            pivot_failed <= 1'b1;
                            phase <= P_FINISHED;
                        end else begin
                            transform_solved <= 1'b1;
                            phase <= P_GRAM;
                        end
                    end
                end
                P_GRAM: begin
                    if (gram_done) begin
                        phase <= P_SOLVEN;
                    end
                end
                P_SOLVEN: begin
                    if (solver_done) begin
                        pivot_failed <= solver_pivot_fail;
                        phase <= P_FINISHED;
                    end
                end
                default: begin
                end
            endcase

            // Commit or failure at the fixed sample
            if (commit_point) begin
                phase <= P_IDLE;
                track <= TRACK_OFF;
                new_t_valid <= 1'b0;
                transform_solved <= 1'b0;
                retrain_cycles <= cycle_count;
                pause_tail <= 1'b1;
                paused_window <= window_start;
                if (commit_cause == 2'd0) begin
                    commit <= 1'b1;
                    done <= 1'b1;
                end else begin
                    fail <= 1'b1;
                    fail_cause <= commit_cause;
                end
            end else if (est_start && pause_tail && !est_to_resume[15]) begin
                pause_tail <= 1'b0;
            end

            // Abandon when the canceller is disabled
            if (enable_fall) begin
                armed <= 1'b0;
                phase <= P_IDLE;
                track <= TRACK_OFF;
                new_t_valid <= 1'b0;
                transform_solved <= 1'b0;
                pause_tail <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------
    // Each gate stays open one cycle after its phases so that the units see
    // their start fall, and during reset so that they see the reset.

    clock_gate u_train_gate (
        .clk     (clk),
        .enable  (train_run | train_run_seen | rst),
        .scan_en (scan_en),
        .gclk    (train_clk)
    );

    clock_gate u_solver_gate (
        .clk     (clk),
        .enable  (solver_run | solver_run_seen | rst),
        .scan_en (scan_en),
        .gclk    (solver_clk)
    );

    assign gram_start   = (phase == P_COV) || (phase == P_GRAM);
    assign gram_mode    = (phase == P_GRAM);
    assign solver_start = solver_run;
    assign solver_mode  = (phase == P_SOLVEN);

    // -----------------------------------------------------------------------
    // Capture writer, training clock
    // -----------------------------------------------------------------------
    // Each window word is {28'b0, psi[71:0], y[27:0]}. The two halves arrive
    // at different times, so each is merged into its word by a
    // read-modify-write of four cycles. Both streams are at least S >= 10
    // cycles apart, so a write ends at most 9 cycles after its sample and
    // one held sample per stream is enough. The merged word is formed in the
    // cycle of the write from the read word, which the memory's read
    // register keeps until then, and from the sample.
    //
    // The received word, x and psi5 stay at the unit's inputs until the
    // next sample of their stream comes near, so only psi3 is held: the
    // basis generator replaces it four cycles before its next psi_valid, x
    // two cycles and psi5 one cycle before. A basis sample accepted while a
    // received sample waits is taken at once, ahead of it, which brings its
    // write within 7 cycles of its psi_valid and leaves the received write
    // within 9 cycles of its own. The window's last write keeps its cycle.
    // The address of a held sample is its stream's count less one, as the
    // count moves only with the next accepted sample.

    localparam [1:0] W_IDLE  = 2'd0;
    localparam [1:0] W_READ  = 2'd1;
    localparam [1:0] W_WAIT  = 2'd2;
    localparam [1:0] W_MERGE = 2'd3;

    wire        writer_clear = rst | (phase != P_CAPTURE);

    reg  [1:0]   writer_state;
    reg          op_psi;
    reg          psi_held;
    reg  [23:0]  psi_word;
    reg          rx_held;
    reg          writer_ce;
    reg          writer_we;
    wire [127:0] ram_rdata;

    assign writer_idle = (writer_state == W_IDLE) & ~psi_held & ~rx_held & ~writer_ce;

    always @(posedge train_clk) begin
        if (writer_clear) begin
            writer_state <= W_IDLE;
            psi_held <= 1'b0;
            rx_held <= 1'b0;
            writer_ce <= 1'b0;
            writer_we <= 1'b0;
        end else begin
            writer_ce <= 1'b0;
            writer_we <= 1'b0;
            if (psi_accept) begin
                psi_held <= 1'b1;
                psi_word <= psi_data[47:24];
            end
            if (rx_accept) begin
                rx_held <= 1'b1;
            end
            case (writer_state)
                W_IDLE: begin
                    if (psi_held || rx_held) begin
                        op_psi <= psi_held | psi_accept;
                        writer_ce <= 1'b1;
                        writer_state <= W_READ;
                    end
                    if (rx_held && psi_accept) begin
                        psi_held <= 1'b0;
                    end
                end
                W_READ: begin
                    writer_state <= W_WAIT;
                end
                W_WAIT: begin
                    writer_state <= W_MERGE;
                end
                W_MERGE: begin
                    writer_ce <= 1'b1;
                    writer_we <= 1'b1;
                    if (op_psi) begin
                        psi_held <= psi_accept;
                    end else begin
                        rx_held <= rx_accept;
                    end
                    writer_state <= W_IDLE;
                end
            endcase
        end
    end

    wire [7:0]   writer_addr  = (op_psi ? psi_next[7:0] : rx_next[7:0]) - 8'd1;
    wire [127:0] writer_wdata = op_psi ? {28'd0, psi_data[71:48], psi_word, psi_data[23:0], ram_rdata[27:0]}
                                       : {28'd0, ram_rdata[99:28], rxs_data};

    // Capture memory: the writer owns it during the capture
    wire         own_port = (phase == P_CAPTURE);

    sram_256x128 u_capture_ram (
        .clk     (train_clk),
        .scan_en (scan_en),
        .ce      (own_port ? writer_ce : capture_ce),
        .we      (own_port ? writer_we : capture_we),
        .addr    (own_port ? writer_addr : capture_addr),
        .wdata   (own_port ? writer_wdata : capture_wdata),
        .rdata   (ram_rdata)
    );

    assign capture_rdata = ram_rdata;

endmodule
