// ===========================================================================
// train_path_tb.sv    Bench of capture, Gram engine and solver together
// ===========================================================================

module train_path_tb #(
    parameter LINEAR_TAPS = 32,
    parameter D = 10
);

    localparam integer N      = LINEAR_TAPS + 16;
    localparam integer S      = (N + 3) / 4;
    localparam integer M0     = 20;
    localparam integer E0     = M0 + D;
    localparam integer EC     = E0 + 256 + 6400;
    localparam integer FIRST  = 100;

    reg          clk_core = 1'b0;
    reg          rst = 1'b1;
    reg          scan_en = 1'b0;
    reg          est_start = 1'b0;
    reg  [15:0]  est_num = 16'd0;
    reg          est_mark = 1'b0;
    reg          psi_valid = 1'b0;
    reg  [15:0]  psi_num = 16'd0;
    reg  [71:0]  psi_data = 72'd0;
    reg          rxs_valid = 1'b0;
    reg  [15:0]  rxs_num = 16'd0;
    reg  [27:0]  rxs_data = 28'd0;
    reg          train_start = 1'b0;
    reg          arm = 1'b0;
    reg          enable = 1'b1;
    reg  [30:0]  dload = 31'd0;
    reg          active_page = 1'b0;
    wire         armed;
    wire         busy;
    wire         done;
    wire         fail;
    wire [1:0]   fail_cause;
    wire [31:0]  retrain_cycles;
    wire         lms_block;
    wire         commit;
    wire         new_t_valid;
    wire [31:0]  new_t21;
    wire [31:0]  new_t31;
    wire [31:0]  new_t32;
    wire         cw_valid;
    wire [1:0]   cw_lane;
    wire [4:0]   cw_addr;
    wire [45:0]  cw_data;

    // Training path as the top level instantiates it
    wire         train_clk;
    wire         solver_clk;
    wire         gram_start;
    wire         gram_mode;
    wire         gram_done;
    wire         solver_start;
    wire         solver_mode;
    wire         solver_done;
    wire         solver_pivot_fail;
    wire         capture_ce;
    wire         capture_we;
    wire [7:0]   capture_addr;
    wire [127:0] capture_wdata;
    wire [127:0] capture_rdata;
    wire         solver_ram_ce;
    wire         solver_ram_we;
    wire [1:0]   solver_ram_select;
    wire [7:0]   solver_ram_addr;
    wire [127:0] solver_ram_wdata;
    wire [127:0] solver_ram_rdata;
    wire [30:0]  solve_dload;

    train_capture #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_train_capture (
        .clk               (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .est_start         (est_start),
        .est_num           (est_num),
        .est_mark          (est_mark),
        .psi_valid         (psi_valid),
        .psi_num           (psi_num),
        .psi_data          (psi_data),
        .rxs_valid         (rxs_valid),
        .rxs_num           (rxs_num),
        .rxs_data          (rxs_data),
        .train_start       (train_start),
        .arm               (arm),
        .enable            (enable),
        .delay             (8'(D)),
        .dload             (dload),
        .armed             (armed),
        .busy              (busy),
        .done              (done),
        .fail              (fail),
        .fail_cause        (fail_cause),
        .retrain_cycles    (retrain_cycles),
        .lms_block         (lms_block),
        .commit            (commit),
        .new_t_valid       (new_t_valid),
        .solve_dload       (solve_dload),
        .train_clk         (train_clk),
        .solver_clk        (solver_clk),
        .gram_start        (gram_start),
        .gram_mode         (gram_mode),
        .gram_done         (gram_done),
        .solver_start      (solver_start),
        .solver_mode       (solver_mode),
        .solver_done       (solver_done),
        .solver_pivot_fail (solver_pivot_fail),
        .capture_ce        (capture_ce),
        .capture_we        (capture_we),
        .capture_addr      (capture_addr),
        .capture_wdata     (capture_wdata),
        .capture_rdata     (capture_rdata)
    );

    gram_engine #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_gram_engine (
        .clk               (train_clk),
        .rst               (rst),
        .start             (gram_start),
        .mode              (gram_mode),
        .done              (gram_done),
        .capture_ce        (capture_ce),
        .capture_we        (capture_we),
        .capture_addr      (capture_addr),
        .capture_wdata     (capture_wdata),
        .capture_rdata     (capture_rdata),
        .t21               (new_t21),
        .t31               (new_t31),
        .t32               (new_t32),
        .solver_ram_ce     (solver_ram_ce),
        .solver_ram_we     (solver_ram_we),
        .solver_ram_select (solver_ram_select),
        .solver_ram_addr   (solver_ram_addr),
        .solver_ram_wdata  (solver_ram_wdata),
        .solver_ram_rdata  (solver_ram_rdata)
    );

    chol_solver #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_chol_solver (
        .clk               (solver_clk),
        .rst               (rst),
        .start             (solver_start),
        .mode              (solver_mode),
        .done              (solver_done),
        .pivot_fail        (solver_pivot_fail),
        .dload             (solve_dload),
        .active_page       (active_page),
        .ram_ce            (solver_ram_ce),
        .ram_we            (solver_ram_we),
        .ram_select        (solver_ram_select),
        .ram_addr          (solver_ram_addr),
        .ram_wdata         (solver_ram_wdata),
        .ram_rdata         (solver_ram_rdata),
        .new_t21           (new_t21),
        .new_t31           (new_t31),
        .new_t32           (new_t32),
        .cw_valid          (cw_valid),
        .cw_lane           (cw_lane),
        .cw_addr           (cw_addr),
        .cw_data           (cw_data)
    );

    always #1 clk_core = ~clk_core;

    // -----------------------------------------------------------------------
    // Expected results
    // -----------------------------------------------------------------------

    reg [99:0]  window [0:255];
    reg [45:0]  cw_expect [0:63];
    reg [45:0]  cw_seen [0:63];
    reg         cw_hit [0:63];
    reg [31:0]  t21_expect, t31_expect, t32_expect;
    integer     errors = 0;
    integer     cycle = 0;
    integer     cw_count = 0;
    integer     value;
    integer     index;
    reg [63:0]  word;
    string      case_dir;
    string      scenario;
    integer     abandon_cycle = -1;
    integer     expect_cause = 0;
    string      line;
    string      key;
    integer     file;

    // Stream position of each sample number
    function automatic integer tx_cycle(input integer m);
        tx_cycle = FIRST + S * m;
    endfunction

    function automatic [71:0] psi_of(input integer e);
        if (e >= E0 && e < E0 + 256 && scenario == "pivot") psi_of = 72'd0;
        else if (e >= E0 && e < E0 + 256) psi_of = window[e - E0][99:28];
        else psi_of = {8{e[8:0]}};
    endfunction

    function automatic [27:0] y_of(input integer r);
        if (r >= E0 && r < E0 + 256) y_of = window[r - E0][27:0];
        else y_of = {r[13:0], ~r[13:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Sample streams: transmit m at tx_cycle(m) starts estimate m + 3, its
    // raw basis follows 6 cycles later, received sample r comes 3 cycles
    // after transmit sample r
    // -----------------------------------------------------------------------

    integer m_now;
    integer offset;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        est_start <= 1'b0;
        est_mark <= 1'b0;
        psi_valid <= 1'b0;
        rxs_valid <= 1'b0;
        train_start <= 1'b0;
        // ARM before the start, and again while busy, which must do nothing
        arm <= (cycle + 1 == 50) || (cycle + 1 == tx_cycle(E0 + 20));
        if (scenario == "abandon" && abandon_cycle < 0 && u_train_capture.phase == 3'd4
            && u_gram_engine.state == 4'd4) begin
            enable <= 1'b0;
            abandon_cycle = cycle;
        end
        if (cycle + 1 >= FIRST) begin
            m_now = (cycle + 1 - FIRST) / S;
            offset = (cycle + 1 - FIRST) % S;
            if (offset == 0) begin
                est_start <= 1'b1;
                est_num <= 16'(m_now + 3);
                est_mark <= (m_now + 3 == E0);
                train_start <= (m_now == M0);
            end
            if (offset == 6) begin
                psi_valid <= 1'b1;
                psi_num <= 16'(m_now + 3);
                psi_data <= psi_of(m_now + 3);
            end
            if (offset == 3 && !(scenario == "capture" && m_now == E0 + 50)
                && !(scenario == "timeout" && m_now >= E0 + 100)) begin
                rxs_valid <= 1'b1;
                rxs_num <= 16'(m_now);
                rxs_data <= y_of(m_now);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    integer last_est_start = 0;
    integer last_est = 0;
    integer phase_at [0:7];
    reg [2:0] phase_seen = 3'd0;
    integer gated_edges_idle = 0;
    integer commit_cycle = -1;

    always @(posedge clk_core) begin
        if (est_start) begin
            last_est_start <= cycle;
            last_est <= est_num;
        end
        if (u_train_capture.phase != phase_seen) begin
            phase_seen <= u_train_capture.phase;
            phase_at[u_train_capture.phase] <= cycle;
        end
        if (cw_valid) begin
            index = cw_addr[3:0] * 4 + cw_lane;
            if (cw_addr[4] == active_page) begin
                $display("coefficient write to the active page");
                errors = errors + 1;
            end
            cw_seen[index] = cw_data;
            cw_hit[index] = 1'b1;
            cw_count = cw_count + 1;
        end

        // ARM while busy does nothing
        if (busy && armed) begin
            $display("armed while busy at cycle %0d", cycle);
            errors = errors + 1;
        end

        // LMS pause for e0 <= e < ec + 6, ended by an abandonment
        if (lms_block !== ((last_est >= E0) && (last_est < EC + 6) && (cycle == last_est_start + 1)
                           && (abandon_cycle < 0 || cycle <= abandon_cycle + 2))) begin
            if (cycle == last_est_start + 1 || lms_block) begin
                $display("lms_block %b for estimate %0d", lms_block, last_est);
                errors = errors + 1;
            end
        end

        if (commit || done || fail) begin
            if ((expect_cause == 0 && (!commit || !done || fail)) || (expect_cause != 0 && (commit || done || !fail
                || fail_cause != 2'(expect_cause))) || cycle != last_est_start + 1 || last_est != EC
                || abandon_cycle >= 0) begin
                $display("commit %b done %b fail %b cause %0d at estimate %0d, cycle %0d",
                         commit, done, fail, fail_cause, last_est, cycle);
                errors = errors + 1;
            end
            commit_cycle = cycle;
        end
    end

    // The training clock is stopped while the solved set waits for its sample
    always @(posedge train_clk) begin
        if (!rst && u_train_capture.phase == 3'd6) gated_edges_idle = gated_edges_idle + 1;
    end

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "commit";
        end
        expect_cause = (scenario == "pivot") ? 1 : (scenario == "capture") ? 2 : (scenario == "timeout") ? 3 : 0;
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = $sformatf("tests/cases/unit_train_path/window_t%0d", LINEAR_TAPS);
        end
        for (index = 0; index < 64; index = index + 1) begin
            cw_hit[index] = 1'b0;
        end
        $readmemh({case_dir, "/window.hex"}, window);
        file = $fopen({case_dir, "/expect.txt"}, "r");
        if (file == 0) begin
            $display("cannot open %s/expect.txt", case_dir);
            $display("UNIT FAIL");
            $fatal(1, "case missing");
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#") continue;
            void'($sscanf(line, "%s", key));
            if (key == "dload") begin
                void'($sscanf(line, "%s %d", key, value));
                dload = value[30:0];
            end else if (key == "taps") begin
                void'($sscanf(line, "%s %d", key, value));
                if (value != LINEAR_TAPS) begin
                    $display("case is for %0d taps", value);
                    errors = errors + 1;
                end
            end else if (key == "transform") begin
                void'($sscanf(line, "%s %h %h %h", key, t21_expect, t31_expect, t32_expect));
            end else if (key == "cw") begin
                void'($sscanf(line, "%s %d %h", key, index, word));
                cw_expect[index] = word[45:0];
            end
        end
        $fclose(file);

        repeat (5) @(posedge clk_core);
        rst <= 1'b0;

        wait (commit_cycle >= 0 || cycle > tx_cycle(EC + 20));
        if (scenario == "abandon") begin
            // The retrain was dropped, so no commit point is expected
        end
        repeat (S * 8) @(posedge clk_core);

        if (scenario == "abandon") begin
            if (commit_cycle >= 0 || abandon_cycle < 0 || busy || armed || new_t_valid) begin
                $display("abandonment: commit %0d, abandoned at %0d, busy %b armed %b new_t_valid %b",
                         commit_cycle, abandon_cycle, busy, armed, new_t_valid);
                errors = errors + 1;
            end
        end else if (commit_cycle < 0) begin
            $display("no commit point");
            errors = errors + 1;
        end
        if (expect_cause == 0 && scenario != "abandon") begin
            if (new_t21 !== t21_expect || new_t31 !== t31_expect || new_t32 !== t32_expect) begin
                $display("transform %h %h %h expected %h %h %h", new_t21, new_t31, new_t32,
                         t21_expect, t31_expect, t32_expect);
                errors = errors + 1;
            end
            if (cw_count != N) begin
                $display("%0d coefficient writes, expected %0d", cw_count, N);
                errors = errors + 1;
            end
            for (index = 0; index < N; index = index + 1) begin
                if (!cw_hit[index] || cw_seen[index] !== cw_expect[index]) begin
                    errors = errors + 1;
                    if (errors < 12) begin
                        $display("coefficient %0d: %h expected %h", index, cw_seen[index], cw_expect[index]);
                    end
                end
            end
        end else if (expect_cause != 0 && cw_count != 0) begin
            $display("%0d coefficient writes in a failed retrain", cw_count);
            errors = errors + 1;
        end
        if (scenario != "abandon") begin
            if (retrain_cycles != 32'(tx_cycle(EC - 3) - tx_cycle(M0))) begin
                $display("retrain_cycles %0d, expected %0d", retrain_cycles, tx_cycle(EC - 3) - tx_cycle(M0));
                errors = errors + 1;
            end
            if (fail_cause != 2'(expect_cause)) begin
                $display("fail_cause %0d, expected %0d", fail_cause, expect_cause);
                errors = errors + 1;
            end
        end
        if (busy || armed || new_t_valid) begin
            $display("busy %b armed %b new_t_valid %b at the end", busy, armed, new_t_valid);
            errors = errors + 1;
        end
        if (gated_edges_idle > 1) begin
            $display("%0d training clock edges while waiting for the commit", gated_edges_idle);
            errors = errors + 1;
        end

        if (scenario == "commit") $display("phases at T = %0d: capture ends %0d cycles after the start, order covariance %0d, 3x3 %0d, decorrelation and Gram %0d, NxN solve %0d, compute %0d of %0d",
                 LINEAR_TAPS, phase_at[2] - phase_at[1], phase_at[3] - phase_at[2], phase_at[4] - phase_at[3],
                 phase_at[5] - phase_at[4], phase_at[6] - phase_at[5], phase_at[6] - phase_at[2], (6400 - 6) * S);
        $display("scenario %s: retrain_cycles %0d, fail_cause %0d, errors %0d", scenario, retrain_cycles,
                 fail_cause, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "training path mismatch");
        end
    end

endmodule
