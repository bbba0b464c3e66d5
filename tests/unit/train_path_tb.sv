// ===========================================================================
// train_path_tb.sv    Bench of capture, Gram engine and solver together
// ===========================================================================

module train_path_tb #(
    parameter LINEAR_TAPS = 32
);

    localparam integer N          = LINEAR_TAPS + 16;
    localparam integer S          = (N + 3) / 4;
    localparam integer LIMIT      = (6400 - 6) * S;
    localparam integer TRANSFORM  = 1360;
    localparam integer TX_LATENCY = 4;
    localparam integer RX_LATENCY = 1;
    localparam integer PSI_AFTER  = 10;
    localparam integer RESET_EDGES = 4;

    // Edges before a substitution reset point, ahead of the first coefficient write
    localparam integer SUBSTITUTION_LEAD = 200;

    localparam integer RETRAINS = 8;
    localparam integer SEGMENTS = 64;
    localparam integer CONTROLS = 256;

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
    reg          enable = 1'b0;
    reg  [7:0]   delay = 8'd3;
    reg  [30:0]  dload = 31'd0;
    reg          drop_enable = 1'b0;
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
    wire [15:0]  drop_mask;

    // -----------------------------------------------------------------------
    // Training path as the top level instantiates it
    // -----------------------------------------------------------------------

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
    wire         solve_drop;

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
        .delay             (delay),
        .dload             (dload),
        .drop_enable       (drop_enable),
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
        .solve_drop        (solve_drop),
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
        .scan_en           (scan_en),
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
        .drop_enable       (solve_drop),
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
        .cw_data           (cw_data),
        .drop_mask         (drop_mask)
    );

    always #1 clk_core = ~clk_core;

    // -----------------------------------------------------------------------
    // Case
    // -----------------------------------------------------------------------

    localparam integer COMMIT  = 0;
    localparam integer FAIL    = 1;
    localparam integer ABANDON = 2;
    localparam integer RESET   = 3;

    localparam integer AT_GRAM         = 0;
    localparam integer AT_3X3          = 1;
    localparam integer AT_FACTOR       = 2;
    localparam integer AT_SUBSTITUTION = 3;
    localparam integer AT_WRITE        = 4;

    reg  [99:0]  window_mem [0:RETRAINS*256-1];
    reg  [127:0] image [0:767];

    // Retrains: the case, then what the bench saw
    integer      r_count = 0;
    integer      r_window [0:RETRAINS-1];
    integer      r_train_est [0:RETRAINS-1];
    integer      r_e0 [0:RETRAINS-1];
    integer      r_ec [0:RETRAINS-1];
    integer      r_complete [0:RETRAINS-1];
    integer      r_outcome [0:RETRAINS-1];
    integer      r_cause [0:RETRAINS-1];
    integer      r_point [0:RETRAINS-1];
    integer      r_cycles [0:RETRAINS-1];
    integer      r_orders [0:RETRAINS-1];
    reg  [31:0]  r_t21 [0:RETRAINS-1];
    reg  [31:0]  r_t31 [0:RETRAINS-1];
    reg  [31:0]  r_t32 [0:RETRAINS-1];
    reg          r_t_known [0:RETRAINS-1];
    integer      r_writes [0:RETRAINS-1];
    reg  [45:0]  cw_expect [0:RETRAINS*64-1];
    reg          cw_known [0:RETRAINS*64-1];
    reg          cw_hit [0:RETRAINS*64-1];
    integer      r_interrupt [0:RETRAINS-1];
    integer      r_at [0:RETRAINS-1];
    integer      r_ref [0:RETRAINS-1];
    string       r_force [0:RETRAINS-1];

    integer      seen_start [0:RETRAINS-1];
    integer      seen_end [0:RETRAINS-1];
    integer      seen_tx_last [0:RETRAINS-1];
    integer      seen_rx_last [0:RETRAINS-1];
    integer      seen_rise [0:RETRAINS-1];
    integer      seen_writes [0:RETRAINS-1];
    integer      at_cov [0:RETRAINS-1];
    integer      at_3x3 [0:RETRAINS-1];
    integer      at_gram [0:RETRAINS-1];
    integer      at_nxn [0:RETRAINS-1];
    integer      at_nxn_end [0:RETRAINS-1];
    integer      at_first_cw [0:RETRAINS-1];
    integer      at_last_cw [0:RETRAINS-1];
    integer      at_interrupt [0:RETRAINS-1];
    integer      gated_at_end [0:RETRAINS-1];
    integer      timing_edges [0:RETRAINS-1];
    reg          forced [0:RETRAINS-1];

    // Pulse segments: first edge, spacing, count, first number, retrain
    integer      tx_edge [0:SEGMENTS-1];
    integer      tx_step [0:SEGMENTS-1];
    integer      tx_size [0:SEGMENTS-1];
    integer      tx_first [0:SEGMENTS-1];
    integer      tx_rid [0:SEGMENTS-1];
    integer      rx_edge [0:SEGMENTS-1];
    integer      rx_step [0:SEGMENTS-1];
    integer      rx_size [0:SEGMENTS-1];
    integer      rx_first [0:SEGMENTS-1];
    integer      rx_rid [0:SEGMENTS-1];
    integer      tx_segments = 0;
    integer      rx_segments = 0;

    // Register effects at the boundary
    integer      ctl_edge [0:CONTROLS-1];
    string       ctl_name [0:CONTROLS-1];
    integer      ctl_value [0:CONTROLS-1];
    integer      controls = 0;

    integer      end_edge = 0;
    integer      errors = 0;
    integer      timing_errors = 0;
    integer      cycle = 0;
    string       case_dir;

    task automatic error(input string text);
        errors = errors + 1;
        if (errors <= 30) $display("edge %0d: %s", cycle, text);
    endtask

    task automatic read_case;
        integer file;
        string  line;
        string  key;
        string  text;
        string  name;
        integer a;
        integer b;
        integer c;
        integer d;
        integer e;
        integer f;
        integer g;
        reg [63:0] word;
        reg [31:0] t1;
        reg [31:0] t2;
        reg [31:0] t3;

        file = $fopen({case_dir, "/case.txt"}, "r");
        if (file == 0) begin
            $display("cannot open %s/case.txt", case_dir);
            $display("UNIT FAIL");
            $fatal(1, "case missing");
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() < 2 || line.substr(0, 0) == "#") continue;
            void'($sscanf(line, "%s", key));
            if (key == "taps") begin
                void'($sscanf(line, "%s %d", key, a));
                if (a != LINEAR_TAPS) error($sformatf("case is for %0d taps", a));
            end else if (key == "delay") begin
                void'($sscanf(line, "%s %d", key, a));
                delay = 8'(a);
            end else if (key == "window") begin
                void'($sscanf(line, "%s %d %s", key, a, name));
                $readmemh({case_dir, "/", name}, window_mem, a * 256, a * 256 + 255);
            end else if (key == "retrain") begin
                void'($sscanf(line, "%s %d %d %d %d %d %d %d", key, a, b, c, d, e, f, g));
                r_window[a] = b;
                r_train_est[a] = c;
                r_e0[a] = d;
                r_ec[a] = e;
                r_complete[a] = f;
                r_interrupt[a] = -1;
                r_force[a] = "";
                if (a + 1 > r_count) r_count = a + 1;
            end else if (key == "expect") begin
                void'($sscanf(line, "%s %d %s %d %d %d %d", key, a, text, b, c, d, e));
                r_outcome[a] = (text == "commit") ? COMMIT : (text == "fail") ? FAIL
                             : (text == "abandon") ? ABANDON : RESET;
                r_cause[a] = b;
                r_point[a] = c;
                r_cycles[a] = d;
                r_orders[a] = e;
                r_t_known[a] = 1'b0;
                if ($sscanf(line, "%s %d %s %d %d %d %d %h %h %h %d", key, a, text, b, c, d, e, t1, t2, t3, f) == 11) begin
                    r_t21[a] = t1;
                    r_t31[a] = t2;
                    r_t32[a] = t3;
                    r_t_known[a] = 1'b1;
                end else begin
                    void'($sscanf(line, "%s %d %s %d %d %d %d %s %s %s %d", key, a, text, b, c, d, e, name, name, name, f));
                end
                r_writes[a] = f;
            end else if (key == "cw") begin
                void'($sscanf(line, "%s %d %d %h", key, a, b, word));
                cw_expect[a * 64 + b] = word[45:0];
                cw_known[a * 64 + b] = 1'b1;
            end else if (key == "interrupt") begin
                void'($sscanf(line, "%s %d %s %s %d", key, a, text, name, b));
                r_interrupt[a] = (text == "reset") ? RESET : ABANDON;
                r_at[a] = (name == "gram") ? AT_GRAM : (name == "3x3") ? AT_3X3 : (name == "factor") ? AT_FACTOR
                        : (name == "substitution") ? AT_SUBSTITUTION : AT_WRITE;
                r_ref[a] = b;
            end else if (key == "force") begin
                void'($sscanf(line, "%s %d %s", key, a, name));
                r_force[a] = {case_dir, "/", name};
            end else if (key == "tx") begin
                void'($sscanf(line, "%s %d %d %d %d %d", key, a, b, c, d, e));
                tx_edge[tx_segments] = a;
                tx_step[tx_segments] = b;
                tx_size[tx_segments] = c;
                tx_first[tx_segments] = d;
                tx_rid[tx_segments] = e;
                tx_segments = tx_segments + 1;
            end else if (key == "rx") begin
                void'($sscanf(line, "%s %d %d %d %d %d", key, a, b, c, d, e));
                rx_edge[rx_segments] = a;
                rx_step[rx_segments] = b;
                rx_size[rx_segments] = c;
                rx_first[rx_segments] = d;
                rx_rid[rx_segments] = e;
                rx_segments = rx_segments + 1;
            end else if (key == "ctl") begin
                void'($sscanf(line, "%s %d %s %d", key, a, name, b));
                ctl_edge[controls] = a;
                ctl_name[controls] = name;
                ctl_value[controls] = b;
                controls = controls + 1;
            end else if (key == "end") begin
                void'($sscanf(line, "%s %d", key, end_edge));
            end else begin
                error({"unknown case line: ", line});
            end
        end
        $fclose(file);
    endtask

    // Window data by retrain, a pattern outside the windows
    function automatic [71:0] psi_of(input integer e, input integer rid);
        integer n;
        n = e - r_e0[rid];
        if (n >= 0 && n < 256) psi_of = window_mem[r_window[rid] * 256 + n][99:28];
        else psi_of = {8{e[8:0]}};
    endfunction

    function automatic [27:0] y_of(input integer r, input integer rid);
        integer n;
        n = r - r_e0[rid];
        if (n >= 0 && n < 256) y_of = window_mem[r_window[rid] * 256 + n][27:0];
        else y_of = {r[13:0], ~r[13:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Stimulus, set at the falling edge for the next rising edge
    // -----------------------------------------------------------------------

    integer tx_index = 0;
    integer tx_offset = 0;
    integer rx_index = 0;
    integer rx_offset = 0;
    integer ctl_index = 0;
    integer psi_edge [0:3];
    integer psi_est [0:3];
    integer psi_rid [0:3];
    integer psi_head = 0;
    integer psi_tail = 0;
    integer reset_until = 5;
    integer current = -1;
    integer est_rid = -1;
    integer number;
    integer rid;
    integer next;
    integer k;

    always @(negedge clk_core) begin
        next = cycle + 1;
        est_start = 1'b0;
        est_mark = 1'b0;
        train_start = 1'b0;
        psi_valid = 1'b0;
        rxs_valid = 1'b0;
        arm = 1'b0;
        rst = (next <= reset_until);

        // Transmit samples: estimate start, then its raw basis
        if (tx_index < tx_segments && next == tx_edge[tx_index] + tx_offset * tx_step[tx_index]) begin
            number = tx_first[tx_index] + tx_offset;
            rid = tx_rid[tx_index];
            est_start = 1'b1;
            est_rid = rid;
            est_num = 16'(number);
            est_mark = (number == r_e0[rid]);
            train_start = (number == r_train_est[rid]);
            if (number == r_e0[rid] + 255) seen_tx_last[rid] = next - TX_LATENCY;
            psi_edge[psi_tail] = next + PSI_AFTER;
            psi_est[psi_tail] = number;
            psi_rid[psi_tail] = rid;
            psi_tail = (psi_tail + 1) % 4;
            tx_offset = tx_offset + 1;
            if (tx_offset == tx_size[tx_index]) begin
                tx_index = tx_index + 1;
                tx_offset = 0;
            end
        end
        if (psi_head != psi_tail && next == psi_edge[psi_head]) begin
            psi_valid = 1'b1;
            psi_num = 16'(psi_est[psi_head]);
            psi_data = psi_of(psi_est[psi_head], psi_rid[psi_head]);
            psi_head = (psi_head + 1) % 4;
        end

        // Received samples
        if (rx_index < rx_segments && next == rx_edge[rx_index] + rx_offset * rx_step[rx_index]) begin
            number = rx_first[rx_index] + rx_offset;
            rid = rx_rid[rx_index];
            rxs_valid = 1'b1;
            rxs_num = 16'(number);
            rxs_data = y_of(number, rid);
            if (number == r_e0[rid] + 255) seen_rx_last[rid] = next - RX_LATENCY;
            rx_offset = rx_offset + 1;
            if (rx_offset == rx_size[rx_index]) begin
                rx_index = rx_index + 1;
                rx_offset = 0;
            end
        end

        // Register values as the register file gives them
        while (ctl_index < controls && ctl_edge[ctl_index] == next) begin
            if (ctl_name[ctl_index] == "arm") arm = 1'b1;
            else if (ctl_name[ctl_index] == "enable") enable = ctl_value[ctl_index][0];
            else if (ctl_name[ctl_index] == "dload") dload = ctl_value[ctl_index][30:0];
            else if (ctl_name[ctl_index] == "drop") drop_enable = ctl_value[ctl_index][0];
            else error({"unknown control ", ctl_name[ctl_index]});
            ctl_index = ctl_index + 1;
        end
        if (ctl_index < controls && ctl_edge[ctl_index] < next) begin
            error("controls out of order");
            ctl_index = ctl_index + 1;
        end

        // Reset or abandonment at a phase point: a core reset returns the
        // registers to their reset values as well
        if (current >= 0 && r_interrupt[current] >= 0 && at_interrupt[current] == next) begin
            if (r_interrupt[current] == RESET) begin
                reset_until = next + RESET_EDGES - 1;
                rst = 1'b1;
                dload = 31'd0;
                drop_enable = 1'b0;
                active_page = 1'b0;
            end
            enable = 1'b0;
        end

        // Forced Gram memory, written before the solver's first edge of the NxN phase
        if (current >= 0 && r_force[current] != "" && !forced[current] && solver_start && solver_mode) begin
            $readmemh(r_force[current], image);
            for (k = 0; k < 256; k = k + 1) begin
                u_gram_engine.u_gram_ram[0].u_macro.mem[k] = image[k];
                u_gram_engine.u_gram_ram[1].u_macro.mem[k] = image[256 + k];
                u_gram_engine.u_gram_ram[2].u_macro.mem[k] = image[512 + k];
            end
            forced[current] = 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Checks at the rising edge, on the values that edge samples
    // -----------------------------------------------------------------------

    integer last_est_edge = -10;
    integer last_est = 0;
    integer last_est_rid = -1;
    integer gated_edges = 0;
    integer orders = 0;
    integer index;
    integer expected;
    integer complete;
    integer rise;
    integer stop;
    integer compute;
    reg     gram_start_seen = 1'b0;
    reg     solver_start_seen = 1'b0;
    reg     expect_busy;
    reg     expect_valid;
    reg     in_pause;
    reg [15:0] offset;

    always @(posedge train_clk) gated_edges = gated_edges + 1;
    always @(posedge solver_clk) gated_edges = gated_edges + 1;

    // Top-level edge of the complete window, from the pulses the bench gave
    function automatic integer complete_of(input integer r);
        if (seen_tx_last[r] < 0 || seen_rx_last[r] < 0) complete_of = -1;
        else complete_of = (seen_tx_last[r] > seen_rx_last[r]) ? seen_tx_last[r] : seen_rx_last[r];
    endfunction

    // Phase point of an interrupt, from this retrain's handshakes and the
    // phase lengths of its reference retrain
    task automatic place_interrupt(input integer r);
        integer ref_rid;
        ref_rid = r_ref[r];
        if (r_interrupt[r] < 0 || at_interrupt[r] >= 0) return;
        case (r_at[r])
            AT_GRAM:         if (at_gram[r] >= 0) at_interrupt[r] = at_gram[r] + 1000;
            AT_3X3:          if (at_3x3[r] >= 0) at_interrupt[r] = at_3x3[r] + (at_gram[ref_rid] - at_3x3[ref_rid]) / 2;
            AT_FACTOR:       if (at_nxn[r] >= 0) at_interrupt[r] = at_nxn[r] + (at_first_cw[ref_rid] - at_nxn[ref_rid]) / 2;
            AT_SUBSTITUTION: if (at_nxn[r] >= 0) at_interrupt[r] = at_nxn[r] + (at_first_cw[ref_rid] - at_nxn[ref_rid])
                                                                  - SUBSTITUTION_LEAD;
            AT_WRITE:        if (at_first_cw[r] >= 0) at_interrupt[r] = at_first_cw[r]
                                                                      + (at_last_cw[ref_rid] - at_first_cw[ref_rid]) / 2;
            default: ;
        endcase
        if (at_interrupt[r] >= 0 && at_interrupt[r] <= cycle) begin
            error($sformatf("retrain %0d: phase point %0d already passed", r, r_at[r]));
            at_interrupt[r] = cycle + 1;
        end
    endtask

    always @(posedge clk_core) begin
        cycle = cycle + 1;

        // A new retrain starts with the bench's train_start
        if (train_start) begin
            if (current >= 0 && seen_end[current] < 0 && !(r_interrupt[current] >= 0 && at_interrupt[current] >= 0)) begin
                error($sformatf("retrain %0d started before retrain %0d ended", current + 1, current));
            end
            current = current + 1;
            seen_start[current] = cycle;
            if (!armed) error("train_start while not armed");
        end

        // Handshake edges of the phases
        if (current >= 0) begin
            if (gram_start && !gram_start_seen) begin
                if (!gram_mode && at_cov[current] < 0) at_cov[current] = cycle;
                if (gram_mode && at_gram[current] < 0) at_gram[current] = cycle;
            end
            if (solver_start && !solver_start_seen) begin
                if (!solver_mode && at_3x3[current] < 0) at_3x3[current] = cycle;
                if (solver_mode && at_nxn[current] < 0) at_nxn[current] = cycle;
            end
            if (!solver_start && solver_start_seen && at_nxn[current] >= 0 && at_nxn_end[current] < 0) begin
                at_nxn_end[current] = cycle;
                gated_at_end[current] = -1;
            end
            if (at_nxn_end[current] >= 0 && cycle == at_nxn_end[current] + 3) gated_at_end[current] = gated_edges;
            place_interrupt(current);
        end
        gram_start_seen = gram_start;
        solver_start_seen = solver_start;

        // Reset: every output idle
        if (rst || cycle <= reset_until + 2) begin
            if (busy || armed || done || fail || commit || lms_block || new_t_valid || cw_valid
                || gram_start || solver_start) begin
                if (cycle > reset_until) error("training path not idle after the reset");
            end
            if (cycle > reset_until && (fail_cause != 2'd0 || retrain_cycles != 32'd0)) begin
                error("fail_cause or retrain_cycles not cleared by the reset");
            end
            orders = 0;
        end

        // Expected status of the current retrain
        expect_busy = 1'b0;
        expect_valid = 1'b0;
        if (current >= 0) begin
            stop = (r_outcome[current] == COMMIT || r_outcome[current] == FAIL) ? r_point[current] - 1
                 : at_interrupt[current];
            expect_busy = (cycle > seen_start[current]) && (stop < 0 || cycle <= stop);
            if (r_t_known[current] && r_complete[current] >= 0) begin
                rise = r_complete[current] + TX_LATENCY + 1 + TRANSFORM;
                expect_valid = (cycle >= rise) && (stop < 0 || cycle <= stop);
            end
        end
        if (current >= 0 && r_interrupt[current] >= 0 && at_interrupt[current] >= 0
            && cycle >= at_interrupt[current] && cycle <= at_interrupt[current] + 2) begin
            // the unit's own latency from the interrupt
        end else begin
            if (busy !== expect_busy) error($sformatf("busy %b, expected %b", busy, expect_busy));
            if (new_t_valid !== expect_valid) begin
                if (current >= 0) timing_edges[current] = timing_edges[current] + 1;
                else error("new_t_valid before the first retrain");
            end
        end
        if (busy && armed) error("armed while busy");
        if (current >= 0 && new_t_valid && seen_rise[current] < 0) seen_rise[current] = cycle;

        // Transform words while they are valid
        if (new_t_valid && current >= 0 && r_t_known[current]) begin
            if (new_t21 !== r_t21[current] || new_t31 !== r_t31[current] || new_t32 !== r_t32[current]) begin
                error($sformatf("transform %h %h %h, expected %h %h %h", new_t21, new_t31, new_t32,
                                r_t21[current], r_t31[current], r_t32[current]));
            end
        end

        // Coefficient writes to the idle page, each once with the model's word
        if (cw_valid) begin
            index = cw_addr[3:0] * 4 + cw_lane;
            if (current < 0 || !busy && !(r_interrupt[current] >= 0 && cycle <= at_interrupt[current] + 2)) begin
                error("coefficient write outside a retrain");
            end else if (cw_addr[4] == active_page) begin
                error("coefficient write to the active page");
            end else if (index >= N) begin
                error($sformatf("coefficient write to slot %0d", index));
            end else begin
                if (at_first_cw[current] < 0) at_first_cw[current] = cycle;
                at_last_cw[current] = cycle;
                seen_writes[current] = seen_writes[current] + 1;
                if (cw_hit[current * 64 + index]) error($sformatf("coefficient %0d written twice", index));
                cw_hit[current * 64 + index] = 1'b1;
                if (!cw_known[current * 64 + index]) begin
                    error($sformatf("coefficient %0d written, none expected", index));
                end else if (cw_data !== cw_expect[current * 64 + index]) begin
                    error($sformatf("coefficient %0d: %h expected %h", index, cw_data, cw_expect[current * 64 + index]));
                end
            end
        end

        // LMS pause for estimates e0 to ec + 5 of the retrain in progress
        if (cycle == last_est_edge + 1) begin
            in_pause = 1'b0;
            if (current >= 0 && last_est_rid == current && seen_start[current] >= 0
                && !(r_interrupt[current] >= 0 && at_interrupt[current] >= 0 && cycle > at_interrupt[current])) begin
                offset = 16'(last_est - r_e0[current]);
                in_pause = (offset < 16'(r_ec[current] + 6 - r_e0[current]));
            end
            if (lms_block !== in_pause) error($sformatf("lms_block %b for estimate %0d", lms_block, last_est));
        end else if (lms_block) begin
            error("lms_block without an estimate");
        end
        if (est_start) begin
            last_est_edge = cycle;
            last_est = est_num;
            last_est_rid = est_rid;
        end

        // Commit point
        if (done || fail || commit) begin
            if (current < 0 || seen_end[current] >= 0) begin
                error($sformatf("done %b fail %b commit %b with no retrain due", done, fail, commit));
            end else begin
                seen_end[current] = cycle;
                if (r_outcome[current] == ABANDON || r_outcome[current] == RESET) begin
                    error($sformatf("retrain %0d ended at edge %0d, but was interrupted", current, cycle));
                end else if (cycle != r_point[current]) begin
                    error($sformatf("retrain %0d ended at edge %0d, expected %0d", current, cycle, r_point[current]));
                end else if (r_outcome[current] == COMMIT && !(done && commit && !fail)) begin
                    error($sformatf("done %b commit %b fail %b cause %0d, expected a commit", done, commit, fail,
                                    fail_cause));
                end else if (r_outcome[current] == FAIL && !(fail && !done && !commit && fail_cause == 2'(r_cause[current]))) begin
                    error($sformatf("done %b commit %b fail %b cause %0d, expected cause %0d", done, commit, fail,
                                    fail_cause, r_cause[current]));
                end
                if (retrain_cycles !== 32'(r_cycles[current])) begin
                    error($sformatf("retrain_cycles %0d, expected %0d", retrain_cycles, r_cycles[current]));
                end
                if (done && r_outcome[current] == COMMIT) begin
                    orders = drop_mask;
                    if (orders != r_orders[current]) error($sformatf("ORDERS %h, expected %h", orders, r_orders[current]));
                end
                if (r_writes[current] >= 0 && seen_writes[current] != r_writes[current]) begin
                    error($sformatf("%0d coefficient writes, expected %0d", seen_writes[current], r_writes[current]));
                end
                if (at_nxn_end[current] >= 0 && gated_at_end[current] >= 0 && gated_edges != gated_at_end[current]) begin
                    error($sformatf("%0d gated clock edges while waiting for the commit point",
                                    gated_edges - gated_at_end[current]));
                end
                report(current);
            end
        end
        if (commit) active_page = ~active_page;

        if (cycle == end_edge) finish_run();
    end

    // -----------------------------------------------------------------------
    // Phase table and the end of the run
    // -----------------------------------------------------------------------

    task automatic report(input integer r);
        complete = complete_of(r);
        if (r_complete[r] >= 0 && complete != r_complete[r]) begin
            error($sformatf("retrain %0d: window complete at edge %0d, the model has %0d", r, complete, r_complete[r]));
        end
        transform_time(r);
        if (at_cov[r] >= 0 && at_nxn_end[r] >= 0) begin
            compute = at_nxn_end[r] - at_cov[r];
            if (!(at_cov[r] < at_3x3[r] && at_3x3[r] < at_gram[r] && at_gram[r] < at_nxn[r] && at_nxn[r] < at_nxn_end[r])) begin
                error("phases out of order");
            end
            $display("phases at T = %0d: order covariance %0d, 3x3 %0d, decorrelation and Gram %0d, NxN solve and write %0d, compute after capture %0d (%0d from the complete window) of %0d",
                     LINEAR_TAPS, at_3x3[r] - at_cov[r], at_gram[r] - at_3x3[r], at_nxn[r] - at_gram[r],
                     at_nxn_end[r] - at_nxn[r], compute, at_nxn_end[r] - complete, LIMIT);
            if (compute > LIMIT || at_nxn_end[r] - complete > LIMIT) error("compute after capture above (W - 6) S");
        end
    endtask

    // new_t_valid must be sampled high from the edge of the first estimate
    // whose transmit sample came more than TRANSFORM edges after the complete
    // window, and low before it
    task automatic transform_time(input integer r);
        if (timing_edges[r] == 0) begin
            if (seen_rise[r] >= 0) begin
                $display("retrain %0d: transform at complete + %0d cycles", r, seen_rise[r] - r_complete[r] - TX_LATENCY - 1);
            end
        end else begin
            timing_errors = timing_errors + 1;
            error($sformatf("retrain %0d: new_t_valid wrong at %0d edges, transform at complete + %0d cycles, not %0d",
                            r, timing_edges[r], seen_rise[r] < 0 ? -1 : seen_rise[r] - r_complete[r] - TX_LATENCY - 1,
                            TRANSFORM));
        end
    endtask

    // -----------------------------------------------------------------------
    // Factor store interlock
    // -----------------------------------------------------------------------
    // A result is pending from the edge that issues the last operation of its
    // sum through the edge that performs its write at the memory port, the
    // write stage included. No read may be issued for a half of a word while
    // a result for that half is pending. The read issued with the last
    // operation carries the sum's base from the result's own word, and the
    // post stages read the word again two cycles before the write to merge
    // the result, so both belong to the result itself and are not checked.
    // The other half of a word may be read while a result for one half is
    // pending, which happens for the diagonal place of every odd row during
    // its root.

    integer      factor_edge = 0;
    integer      factor_reads = 0;
    integer      factor_writes = 0;
    integer      factor_hazards = 0;
    integer      factor_margin = -1;
    integer      result_word [$];
    integer      result_half [$];
    integer      result_issue [$];
    integer      written_at [0:2047];
    reg          margin_open [0:2047];
    integer      slot;
    integer      match;
    integer      half;

    initial begin
        for (slot = 0; slot < 2048; slot = slot + 1) begin
            written_at[slot] = -1;
            margin_open[slot] = 1'b0;
        end
    end

    wire         read_out    = u_chol_solver.issue & u_chol_solver.want_read;
    wire [9:0]   read_word   = u_chol_solver.want_word;
    wire         result_out  = u_chol_solver.issue & u_chol_solver.want_last
                             & (u_chol_solver.job_kind <= 3'd3);
    wire [9:0]   result_into = u_chol_solver.want_capbase ? u_chol_solver.want_word
                                                          : u_chol_solver.target_word;
    wire [9:0]   port_word   = {u_chol_solver.ram_select, u_chol_solver.ram_addr};
    wire         port_write  = u_chol_solver.ram_ce & u_chol_solver.ram_we;

    // Halves that a read feeds: a whole x word, or the half of a row's x,
    // base or r entry, and the y word's low half for a single term
    wire         one_term    = (u_chol_solver.want_op == 3'd2) || (u_chol_solver.want_op == 3'd4);
    wire [1:0]   x_halves    = (u_chol_solver.want_capx == 2'd1) ? 2'b11
                             : (u_chol_solver.want_capx == 2'd0) ? 2'b00
                             : (u_chol_solver.want_xhalf ? 2'b10 : 2'b01);
    wire [1:0]   y_halves    = u_chol_solver.want_capy ? (one_term ? 2'b01 : 2'b11) : 2'b00;
    wire [1:0]   base_halves = u_chol_solver.want_capbase ? (u_chol_solver.want_basehalf ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]   r_halves    = u_chol_solver.want_capr ? (u_chol_solver.want_rhalf ? 2'b10 : 2'b01) : 2'b00;
    wire [1:0]   read_halves = x_halves | y_halves | base_halves | r_halves;

    always @(posedge solver_clk) begin
        factor_edge = factor_edge + 1;

        // Read issued at this edge, against results issued before it
        if (read_out && !u_chol_solver.clear) begin
            factor_reads = factor_reads + 1;
            if (read_halves == 2'b00) begin
                error($sformatf("factor read of word %0d that feeds no entry", read_word));
            end
            match = -1;
            for (slot = 0; slot < result_word.size(); slot = slot + 1) begin
                if (match < 0 && result_word[slot] == read_word && read_halves[result_half[slot]]) begin
                    match = slot;
                end
            end
            if (match >= 0) begin
                factor_hazards = factor_hazards + 1;
                error($sformatf("factor read of word %0d half %0d issued while its result, issued %0d edges before, is not written",
                                read_word, result_half[match], factor_edge - result_issue[match]));
            end
            for (half = 0; half < 2; half = half + 1) begin
                if (read_halves[half] && margin_open[2 * read_word + half]) begin
                    if (factor_margin < 0 || factor_edge - written_at[2 * read_word + half] < factor_margin) begin
                        factor_margin = factor_edge - written_at[2 * read_word + half];
                    end
                    margin_open[2 * read_word + half] = 1'b0;
                end
            end
        end

        // Write performed at this edge
        if (port_write && !u_chol_solver.clear) begin
            factor_writes = factor_writes + 1;
            match = -1;
            for (slot = 0; slot < result_word.size(); slot = slot + 1) begin
                if (match < 0 && result_word[slot] == port_word && result_half[slot] == u_chol_solver.post_half) begin
                    match = slot;
                end
            end
            if (match < 0) begin
                error($sformatf("factor write of word %0d half %0d without a pending result", port_word,
                                u_chol_solver.post_half));
            end else begin
                result_word.delete(match);
                result_half.delete(match);
                result_issue.delete(match);
            end
            written_at[2 * port_word + u_chol_solver.post_half] = factor_edge;
            margin_open[2 * port_word + u_chol_solver.post_half] = 1'b1;
        end

        // Result issued at this edge
        if (result_out && !u_chol_solver.clear) begin
            result_word.push_back(result_into);
            result_half.push_back(u_chol_solver.job_half);
            result_issue.push_back(factor_edge);
        end
        if (u_chol_solver.clear) begin
            result_word.delete();
            result_half.delete();
            result_issue.delete();
        end
    end

    task automatic finish_run;
        for (index = 0; index < r_count; index = index + 1) begin
            if (seen_start[index] < 0) begin
                error($sformatf("retrain %0d never started", index));
            end else if (r_interrupt[index] >= 0) begin
                if (at_interrupt[index] < 0) error($sformatf("retrain %0d: phase point never reached", index));
                else if (r_interrupt[index] == RESET) $display("retrain %0d: reset at edge %0d", index, at_interrupt[index]);
                else $display("retrain %0d: abandoned at edge %0d", index, at_interrupt[index]);
                if (seen_end[index] >= 0) error($sformatf("retrain %0d: commit point after the interrupt", index));
                if (complete_of(index) != r_complete[index]) error($sformatf("retrain %0d: window complete differs", index));
                transform_time(index);
            end else if (seen_end[index] < 0) begin
                error($sformatf("retrain %0d: no commit point", index));
            end
        end
        if (current + 1 != r_count) error($sformatf("%0d retrains started, %0d expected", current + 1, r_count));
        if (busy || armed || new_t_valid) error("busy, armed or new_t_valid at the end");
        $display("factor store: %0d reads checked, %0d writes, %0d reads of a pending write, nearest read issued %0d edges after the write of its half",
                 factor_reads, factor_writes, factor_hazards, factor_margin);
        if (factor_reads == 0) error("no factor store read checked");
        $display("run %s: %0d retrains, errors %0d, of them transform time %0d", case_dir, r_count, errors,
                 timing_errors);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "training path mismatch");
        end
    endtask

    initial begin
        for (index = 0; index < RETRAINS; index = index + 1) begin
            seen_start[index] = -1;
            seen_end[index] = -1;
            seen_tx_last[index] = -1;
            seen_rx_last[index] = -1;
            seen_rise[index] = -1;
            seen_writes[index] = 0;
            at_cov[index] = -1;
            at_3x3[index] = -1;
            at_gram[index] = -1;
            at_nxn[index] = -1;
            at_nxn_end[index] = -1;
            at_first_cw[index] = -1;
            at_last_cw[index] = -1;
            at_interrupt[index] = -1;
            gated_at_end[index] = -1;
            timing_edges[index] = 0;
            forced[index] = 1'b0;
            r_interrupt[index] = -1;
            r_force[index] = "";
        end
        for (index = 0; index < RETRAINS * 64; index = index + 1) begin
            cw_known[index] = 1'b0;
            cw_hit[index] = 1'b0;
        end
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = $sformatf("tests/cases/unit_train_path/path_t%0d", LINEAR_TAPS);
        end
        read_case();
        if (r_count == 0 || end_edge == 0) begin
            $display("empty case");
            $display("UNIT FAIL");
            $fatal(1, "empty case");
        end
    end

endmodule
