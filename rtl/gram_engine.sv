// ===========================================================================
// gram_engine.sv    Order covariance, decorrelation and Gram matrix
// ===========================================================================

module gram_engine #(
    parameter LINEAR_TAPS = 32
) (
    input              clk,
    input              rst,

    // Phase control
    input              start,
    input              mode,
    output reg         done,

    // Capture memory
    output reg         capture_ce,
    output reg         capture_we,
    output reg [7:0]   capture_addr,
    output reg [127:0] capture_wdata,
    input      [127:0] capture_rdata,

    // Transform for the decorrelation
    input      [31:0]  t21,
    input      [31:0]  t31,
    input      [31:0]  t32,

    // Gram memory access from the solver
    input              solver_ram_ce,
    input              solver_ram_we,
    input      [1:0]   solver_ram_select,
    input      [7:0]   solver_ram_addr,
    input      [127:0] solver_ram_wdata,
    output     [127:0] solver_ram_rdata
);

    // -----------------------------------------------------------------------
    // Schedule
    // -----------------------------------------------------------------------
    // Every sum runs over sample pairs (n, n - l): a job fixes the lag l and
    // four product slots conj(a) b, each a and b a channel (phi1, phi3, phi5
    // or y) of sample n or of sample n - l. A job sweeps n over the window,
    // which gives the first entry of each slot's diagonal, and then walks the
    // diagonals with the exact shift recursion
    //     E(k + 1) = E(k) + f(T - 2 - k) - f(255 - k)
    // on the unrounded sums, so only 4T + 61 full sums are needed. The jobs
    // are, for each lag: {g11, g31a, g51a, c1} and for lags below 8 also
    // {g31b, g51b, g33, g55} and {g53a, g53b, c3, c5} (at lag 0 the b forms
    // coincide with the a forms and drop out). Entries are written by
    // read-modify-write in the solver's memory map (rows from word
    // (i + 1)^2 / 4, two entries a word, c from word (N + 1)^2 / 4). The
    // order covariance is two jobs at lag 0 over all 256 samples into rows
    // 0 to 2 of the same map.

    localparam integer T     = LINEAR_TAPS;
    localparam integer N     = LINEAR_TAPS + 16;
    localparam integer ZBASE = ((N + 1) * (N + 1)) / 4;

    // Slot types
    localparam [3:0] SLOT_NONE = 4'd0;
    localparam [3:0] SLOT_G11  = 4'd1;
    localparam [3:0] SLOT_G31A = 4'd2;
    localparam [3:0] SLOT_G51A = 4'd3;
    localparam [3:0] SLOT_C1   = 4'd4;
    localparam [3:0] SLOT_G31B = 4'd5;
    localparam [3:0] SLOT_G51B = 4'd6;
    localparam [3:0] SLOT_G33  = 4'd7;
    localparam [3:0] SLOT_G55  = 4'd8;
    localparam [3:0] SLOT_G53A = 4'd9;
    localparam [3:0] SLOT_G53B = 4'd10;
    localparam [3:0] SLOT_C3   = 4'd11;
    localparam [3:0] SLOT_C5   = 4'd12;
    localparam [3:0] SLOT_CV   = 4'd13;

    // Channels
    localparam [1:0] CH_PHI1 = 2'd0;
    localparam [1:0] CH_PHI3 = 2'd1;
    localparam [1:0] CH_PHI5 = 2'd2;
    localparam [1:0] CH_Y    = 2'd3;

    // Controller states
    localparam [3:0] S_IDLE  = 4'd0;
    localparam [3:0] S_DECOR = 4'd1;
    localparam [3:0] S_SETUP = 4'd2;
    localparam [3:0] S_SWEEP = 4'd3;
    localparam [3:0] S_WALK  = 4'd4;
    localparam [3:0] S_NEXT  = 4'd5;
    localparam [3:0] S_DRAIN = 4'd6;
    localparam [3:0] S_HOLD  = 4'd7;
    localparam [3:0] S_DECOR_END = 4'd8;

    // Read tag kinds
    localparam [1:0] READ_CUR   = 2'd0;
    localparam [1:0] READ_LAG   = 2'd1;
    localparam [1:0] READ_DECOR = 2'd2;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    reg          start_seen;
    wire         run_begin = start & ~start_seen;
    wire         clear     = rst | ~start;

    reg  [3:0]   state;
    reg          run_mode;
    reg  [5:0]   lag;
    reg  [1:0]   sub;
    reg  [8:0]   sample;
    reg          half_step;
    reg  [5:0]   step;
    reg  [5:0]   step_last;
    reg          first_eval;
    reg          tail_eval;
    reg  [1:0]   decor_phase;

    // Read of the capture memory decided this cycle
    reg        read_go;
    reg  [1:0] read_kind;
    reg  [8:0] read_sample;
    reg        read_sign;
    reg        read_first;
    reg  [3:0] read_emit;

    // Slot configuration and diagonal tracking
    reg  [1:0]   slot_a_channel [0:3];
    reg          slot_a_lag [0:3];
    reg  [1:0]   slot_b_channel [0:3];
    reg          slot_b_lag [0:3];
    reg  [5:0]   slot_length [0:3];
    reg  [5:0]   slot_row [0:3];
    reg  [5:0]   slot_col [0:3];
    reg  [9:0]   slot_rowword [0:3];

    // Capture memory read tags
    reg          ctag1_valid, ctag2_valid, ctag3_valid;
    reg  [1:0]   ctag1_kind, ctag2_kind, ctag3_kind;
    reg          ctag1_sign, ctag2_sign, ctag3_sign;
    reg          ctag1_first, ctag2_first, ctag3_first;
    reg  [3:0]   ctag1_emit, ctag2_emit, ctag3_emit;
    reg  [7:0]   ctag1_addr, ctag2_addr, ctag3_addr;

    // Sample holds
    reg  [99:0]  cur_hold;
    reg  [99:0]  lag_hold;
    reg          pair_b_pending;
    reg          pair_b_sign;
    reg          pair_b_first;
    reg  [1:0]   pair_b_emit;
    reg  [99:0]  decor_word;
    reg  [7:0]   decor_addr;
    reg          decor_b_pending;

    // Multiplier pipeline
    reg          g0_valid;
    reg          g0_pair;
    reg          g0_sign;
    reg          g0_first;
    reg  [1:0]   g0_emit;
    reg          g0_plain;
    reg  [23:0]  g0_x0, g0_x1;
    reg  [31:0]  g0_y0, g0_y1;
    reg          g1_valid;
    reg          g1_pair;
    reg          g1_sign;
    reg          g1_first;
    reg  [1:0]   g1_emit;
    reg          g1_plain;
    reg  signed [27:0] p0_rr, p0_ii, p0_ri, p0_ir;
    reg  signed [27:0] p1_rr, p1_ii, p1_ri, p1_ir;
    reg          g2_valid;
    reg          g2_pair;
    reg          g2_sign;
    reg          g2_first;
    reg  [1:0]   g2_emit;
    reg  signed [28:0] term0_re, term0_im, term1_re, term1_im;
    reg  signed [35:0] acc_re [0:3];
    reg  signed [35:0] acc_im [0:3];
    reg  [1:0]   latch_a;
    reg  [1:0]   latch_b;

    // Decorrelation terms
    reg  signed [28:0] decor3_re, decor3_im;
    reg  signed [28:0] decor5_re, decor5_im;
    reg  [1:0]   decor_stage;
    reg          decor_ready;
    reg          decor_write;
    reg  [127:0] decor_wdata;
    reg  [7:0]   decor_waddr;

    // Emission queue and read-modify-write
    reg  signed [35:0] queue_re [0:3];
    reg  signed [35:0] queue_im [0:3];
    reg  [9:0]   queue_word [0:3];
    reg          queue_half [0:3];
    reg  [2:0]   queue_tail;
    reg  [2:0]   queue_read;
    reg  [2:0]   queue_free;
    reg  [2:0]   emits_in_flight;
    reg          wtag1_valid, wtag2_valid, wtag3_valid;
    reg  [2:0]   wtag1_entry, wtag2_entry, wtag3_entry;
    reg          ram_ce_int;
    reg          ram_we_int;
    reg  [9:0]   ram_word_int;
    reg  [127:0] ram_wdata_int;

    // -----------------------------------------------------------------------
    // Gram memories
    // -----------------------------------------------------------------------

    wire [2:0]   ram_ce;
    wire [2:0]   ram_we;
    wire [23:0]  ram_addr;
    wire [383:0] ram_wdata;
    wire [383:0] ram_rdata;
    reg  [1:0]   rdata_select_d1;
    reg  [1:0]   rdata_select_d2;

    wire         own_port = start;
    wire [1:0]   port_select = own_port ? ram_word_int[9:8] : solver_ram_select;
    wire         port_ce     = own_port ? ram_ce_int : solver_ram_ce;
    wire         port_we     = own_port ? ram_we_int : solver_ram_we;
    wire [7:0]   port_addr   = own_port ? ram_word_int[7:0] : solver_ram_addr;
    wire [127:0] port_wdata  = own_port ? ram_wdata_int : solver_ram_wdata;

    assign ram_ce    = {port_ce & (port_select == 2'd2), port_ce & (port_select == 2'd1),
                        port_ce & (port_select == 2'd0)};
    assign ram_we    = {3{port_we}};
    assign ram_addr  = {3{port_addr}};
    assign ram_wdata = {3{port_wdata}};

    sram_256x128 u_gram_ram [2:0] (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    always @(posedge clk) begin
        rdata_select_d1 <= port_select;
        rdata_select_d2 <= rdata_select_d1;
    end

    wire [127:0] ram_read = (rdata_select_d2 == 2'd2) ? ram_rdata[383:256]
                          : (rdata_select_d2 == 2'd1) ? ram_rdata[255:128] : ram_rdata[127:0];

    assign solver_ram_rdata = ram_read;

    // -----------------------------------------------------------------------
    // Job decode
    // -----------------------------------------------------------------------

    function automatic [9:0] row_word(input [5:0] row);
        reg [12:0] square;
        begin
            square = ({7'd0, row} + 13'd1) * ({7'd0, row} + 13'd1);
            row_word = square[11:2];
        end
    endfunction

    function automatic [3:0] job_slot(input run, input [5:0] l, input [1:0] s, input [1:0] slot);
        begin
            job_slot = SLOT_NONE;
            if (!run) begin
                job_slot = ((s == 2'd0) || (slot < 2'd2)) ? SLOT_CV : SLOT_NONE;
            end else if (s == 2'd0) begin
                case (slot)
                    2'd0: job_slot = SLOT_G11;
                    2'd1: job_slot = SLOT_G31A;
                    2'd2: job_slot = SLOT_G51A;
                    default: job_slot = SLOT_C1;
                endcase
            end else if (l == 6'd0) begin
                if (s == 2'd1) begin
                    case (slot)
                        2'd0: job_slot = SLOT_G33;
                        2'd1: job_slot = SLOT_G55;
                        2'd2: job_slot = SLOT_G53A;
                        default: job_slot = SLOT_C3;
                    endcase
                end else begin
                    job_slot = (slot == 2'd0) ? SLOT_C5 : SLOT_NONE;
                end
            end else if (s == 2'd1) begin
                case (slot)
                    2'd0: job_slot = SLOT_G31B;
                    2'd1: job_slot = SLOT_G51B;
                    2'd2: job_slot = SLOT_G33;
                    default: job_slot = SLOT_G55;
                endcase
            end else begin
                case (slot)
                    2'd0: job_slot = SLOT_G53A;
                    2'd1: job_slot = SLOT_G53B;
                    2'd2: job_slot = SLOT_C3;
                    default: job_slot = SLOT_C5;
                endcase
            end
        end
    endfunction

    // Covariance slots conj(psi_b) psi_a: (1,1) (3,1) (5,1) (3,3) then (5,3) (5,5)
    function automatic [11:0] covariance_slot(input [1:0] s, input [1:0] slot);
        // {a channel, b channel, row, col}
        begin
            case ({s[0], slot})
                3'd0: covariance_slot = {CH_PHI1, CH_PHI1, 4'd0, 4'd0};
                3'd1: covariance_slot = {CH_PHI1, CH_PHI3, 4'd1, 4'd0};
                3'd2: covariance_slot = {CH_PHI1, CH_PHI5, 4'd2, 4'd0};
                3'd3: covariance_slot = {CH_PHI3, CH_PHI3, 4'd1, 4'd1};
                3'd4: covariance_slot = {CH_PHI3, CH_PHI5, 4'd2, 4'd1};
                default: covariance_slot = {CH_PHI5, CH_PHI5, 4'd2, 4'd2};
            endcase
        end
    endfunction

    reg  [3:0]  setup_type [0:3];
    reg  [1:0]  setup_a_channel [0:3];
    reg         setup_a_lag [0:3];
    reg  [1:0]  setup_b_channel [0:3];
    reg         setup_b_lag [0:3];
    reg  [5:0]  setup_length [0:3];
    reg  [5:0]  setup_row [0:3];
    reg  [5:0]  setup_col [0:3];
    reg         setup_vector [0:3];
    reg  [5:0]  setup_max;

    wire [5:0]  tail_length  = 6'(T) - lag;
    wire [5:0]  short_length = (tail_length < 6'd8) ? tail_length : 6'd8;
    wire [5:0]  inner_length = 6'd8 - lag;
    wire [5:0]  t_row        = 6'(T);

    integer slot;

    always @(*) begin
        setup_max = 6'd1;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            setup_type[slot] = job_slot(run_mode, lag, sub, slot[1:0]);
            setup_a_channel[slot] = CH_PHI1;
            setup_a_lag[slot] = 1'b1;
            setup_b_channel[slot] = CH_PHI1;
            setup_b_lag[slot] = 1'b0;
            setup_length[slot] = 6'd1;
            setup_row[slot] = 6'd0;
            setup_col[slot] = 6'd0;
            setup_vector[slot] = 1'b0;
            case (setup_type[slot])
                SLOT_G11: begin
                    setup_length[slot] = tail_length;
                    setup_row[slot] = lag;
                end
                SLOT_G31A, SLOT_G51A: begin
                    setup_a_channel[slot] = (setup_type[slot] == SLOT_G31A) ? CH_PHI3 : CH_PHI5;
                    setup_a_lag[slot] = 1'b0;
                    setup_b_lag[slot] = 1'b1;
                    setup_length[slot] = short_length;
                    setup_row[slot] = (setup_type[slot] == SLOT_G31A) ? t_row : t_row + 6'd8;
                    setup_col[slot] = lag;
                end
                SLOT_C1, SLOT_C3, SLOT_C5: begin
                    setup_a_channel[slot] = (setup_type[slot] == SLOT_C1) ? CH_PHI1
                                          : (setup_type[slot] == SLOT_C3) ? CH_PHI3 : CH_PHI5;
                    setup_b_channel[slot] = CH_Y;
                    setup_vector[slot] = 1'b1;
                    setup_col[slot] = (setup_type[slot] == SLOT_C1) ? lag
                                    : (setup_type[slot] == SLOT_C3) ? t_row + lag : t_row + 6'd8 + lag;
                end
                SLOT_G31B, SLOT_G51B: begin
                    setup_a_channel[slot] = (setup_type[slot] == SLOT_G31B) ? CH_PHI3 : CH_PHI5;
                    setup_length[slot] = inner_length;
                    setup_row[slot] = (setup_type[slot] == SLOT_G31B) ? t_row + lag : t_row + 6'd8 + lag;
                end
                SLOT_G33, SLOT_G55: begin
                    setup_a_channel[slot] = (setup_type[slot] == SLOT_G33) ? CH_PHI3 : CH_PHI5;
                    setup_b_channel[slot] = setup_a_channel[slot];
                    setup_length[slot] = inner_length;
                    setup_row[slot] = (setup_type[slot] == SLOT_G33) ? t_row + lag : t_row + 6'd8 + lag;
                    setup_col[slot] = (setup_type[slot] == SLOT_G33) ? t_row : t_row + 6'd8;
                end
                SLOT_G53A: begin
                    setup_a_channel[slot] = CH_PHI5;
                    setup_a_lag[slot] = 1'b0;
                    setup_b_channel[slot] = CH_PHI3;
                    setup_b_lag[slot] = 1'b1;
                    setup_length[slot] = inner_length;
                    setup_row[slot] = t_row + 6'd8;
                    setup_col[slot] = t_row + lag;
                end
                SLOT_G53B: begin
                    setup_a_channel[slot] = CH_PHI5;
                    setup_b_channel[slot] = CH_PHI3;
                    setup_length[slot] = inner_length;
                    setup_row[slot] = t_row + 6'd8 + lag;
                    setup_col[slot] = t_row;
                end
                SLOT_CV: begin
                    {setup_a_channel[slot], setup_b_channel[slot], setup_row[slot][3:0],
                     setup_col[slot][3:0]} = covariance_slot(sub, slot[1:0]);
                    setup_a_lag[slot] = 1'b0;
                end
                default: begin
                    setup_length[slot] = 6'd0;
                end
            endcase
            if (setup_length[slot] > setup_max) begin
                setup_max = setup_length[slot];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Controller
    // -----------------------------------------------------------------------

    wire [8:0] first_sample = run_mode ? 9'(T - 1) : 9'd0;
    wire [8:0] head_sample  = 9'(T - 2) - {3'd0, step};
    wire [8:0] tail_sample  = 9'd255 - {3'd0, step};
    wire [2:0] emits_new    = (read_go && read_kind == READ_LAG)
                            ? 3'(read_emit[0]) + 3'(read_emit[1]) + 3'(read_emit[2]) + 3'(read_emit[3])
                            : 3'd0;
    wire [3:0] step_emits   = 4'(slot_length[0] > step + 6'd1) + 4'(slot_length[1] > step + 6'd1)
                            + 4'(slot_length[2] > step + 6'd1) + 4'(slot_length[3] > step + 6'd1);
    wire [2:0] queue_used   = queue_tail - queue_free;
    wire [3:0] pending      = 4'(queue_used) + 4'(emits_in_flight) + 4'(emits_new);
    wire       walk_credit  = (pending + step_emits <= 4'd4);
    wire       last_job     = !run_mode ? (sub == 2'd1)
                            : (lag == 6'(T - 1)) && (lag >= 6'd8 || sub == 2'd2);
    wire       pipe_empty   = ~ctag1_valid & ~ctag2_valid & ~ctag3_valid & ~pair_b_pending
                            & ~g0_valid & ~g1_valid & ~g2_valid & (latch_a == 2'd0)
                            & (latch_b == 2'd0) & ~decor_b_pending & (decor_stage == 2'd0)
                            & ~decor_ready & ~decor_write;

    always @(posedge clk) begin
        if (rst) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= start;
        end

        if (clear) begin
            state <= S_IDLE;
            done <= 1'b0;
            read_go <= 1'b0;
        end else begin
            done <= 1'b0;
            read_go <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (run_begin) begin
                        run_mode <= mode;
                        lag <= 6'd0;
                        sub <= 2'd0;
                        sample <= 9'd0;
                        decor_phase <= 2'd0;
                        state <= mode ? S_DECOR : S_SETUP;
                    end
                end

                // Rewrite every sample with the new transform, one each 4 cycles
                S_DECOR: begin
                    decor_phase <= decor_phase + 2'd1;
                    if (decor_phase == 2'd0) begin
                        read_go <= 1'b1;
                        read_kind <= READ_DECOR;
                        read_sample <= sample;
                        read_sign <= 1'b0;
                        read_first <= 1'b0;
                        read_emit <= 4'd0;
                        sample <= sample + 9'd1;
                    end
                    if (decor_phase == 2'd3 && sample == 9'd256) begin
                        state <= S_DECOR_END;
                    end
                end

                S_DECOR_END: begin
                    if (!read_go && pipe_empty) begin
                        state <= S_SETUP;
                    end
                end

                S_SETUP: begin
                    step_last <= setup_max - 6'd1;
                    sample <= first_sample;
                    half_step <= 1'b0;
                    tail_eval <= 1'b0;
                    first_eval <= 1'b1;
                    state <= S_SWEEP;
                end

                // Full sums: sample n, then sample n - l
                S_SWEEP: begin
                    read_go <= 1'b1;
                    read_sign <= 1'b0;
                    read_first <= first_eval;
                    read_emit <= 4'd0;
                    half_step <= ~half_step;
                    if (!half_step) begin
                        read_kind <= READ_CUR;
                        read_sample <= sample;
                    end else begin
                        read_kind <= READ_LAG;
                        read_sample <= sample - {3'd0, lag};
                        first_eval <= 1'b0;
                        sample <= sample + 9'd1;
                        if (sample == 9'd255) begin
                            read_emit <= {slot_length[3] != 6'd0, slot_length[2] != 6'd0,
                                          slot_length[1] != 6'd0, slot_length[0] != 6'd0};
                            step <= 6'd0;
                            state <= (step_last == 6'd0) ? S_NEXT : S_WALK;
                        end
                    end
                end

                // Diagonal walk: head sample added, tail sample taken off. A
                // step starts only when at most two emissions are left, so the
                // buffer is free again when the step's own emission arrives
                S_WALK: begin
                    if (half_step || tail_eval || walk_credit) begin
                        read_go <= 1'b1;
                        read_first <= 1'b0;
                        read_emit <= 4'd0;
                        read_sign <= tail_eval;
                        half_step <= ~half_step;
                        if (!half_step) begin
                            read_kind <= READ_CUR;
                            read_sample <= tail_eval ? tail_sample : head_sample;
                        end else begin
                            read_kind <= READ_LAG;
                            read_sample <= (tail_eval ? tail_sample : head_sample) - {3'd0, lag};
                            tail_eval <= ~tail_eval;
                            if (tail_eval) begin
                                read_emit <= {slot_length[3] > step + 6'd1, slot_length[2] > step + 6'd1,
                                              slot_length[1] > step + 6'd1, slot_length[0] > step + 6'd1};
                                step <= step + 6'd1;
                                if (step == step_last - 6'd1) begin
                                    state <= S_NEXT;
                                end
                            end
                        end
                    end
                end

                // Next job once the last emission is latched
                S_NEXT: begin
                    if (!read_go && pipe_empty) begin
                        if (last_job) begin
                            state <= S_DRAIN;
                        end else begin
                            if (run_mode && (lag >= 6'd8 || sub == 2'd2)) begin
                                lag <= lag + 6'd1;
                                sub <= 2'd0;
                            end else begin
                                sub <= sub + 2'd1;
                            end
                            state <= S_SETUP;
                        end
                    end
                end

                S_DRAIN: begin
                    if (pending == 4'd0) begin
                        done <= 1'b1;
                        state <= S_HOLD;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Capture memory port
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (clear) begin
            capture_ce <= 1'b0;
            capture_we <= 1'b0;
            ctag1_valid <= 1'b0;
            ctag2_valid <= 1'b0;
            ctag3_valid <= 1'b0;
        end else begin
            capture_ce <= read_go | decor_write;
            capture_we <= decor_write;
            ctag1_valid <= read_go;
            ctag2_valid <= ctag1_valid;
            ctag3_valid <= ctag2_valid;
        end
        capture_addr <= decor_write ? decor_waddr : read_sample[7:0];
        capture_wdata <= decor_wdata;
        ctag1_kind <= read_kind;
        ctag1_sign <= read_sign;
        ctag1_first <= read_first;
        ctag1_emit <= read_emit;
        ctag1_addr <= read_sample[7:0];
        ctag2_kind <= ctag1_kind;
        ctag2_sign <= ctag1_sign;
        ctag2_first <= ctag1_first;
        ctag2_emit <= ctag1_emit;
        ctag2_addr <= ctag1_addr;
        ctag3_kind <= ctag2_kind;
        ctag3_sign <= ctag2_sign;
        ctag3_first <= ctag2_first;
        ctag3_emit <= ctag2_emit;
        ctag3_addr <= ctag2_addr;
    end

    // -----------------------------------------------------------------------
    // Operand selection
    // -----------------------------------------------------------------------

    function automatic [31:0] channel(input [99:0] word, input [1:0] which);
        begin
            case (which)
                CH_PHI1: channel = {{4{word[99]}}, word[99:88], {4{word[87]}}, word[87:76]};
                CH_PHI3: channel = {{4{word[75]}}, word[75:64], {4{word[63]}}, word[63:52]};
                CH_PHI5: channel = {{4{word[51]}}, word[51:40], {4{word[39]}}, word[39:28]};
                default: channel = {{2{word[27]}}, word[27:14], {2{word[13]}}, word[13:0]};
            endcase
        end
    endfunction

    function automatic [23:0] narrow(input [31:0] value);
        begin
            narrow = {value[27:16], value[11:0]};
        end
    endfunction

    wire [99:0] lag_now  = capture_rdata[99:0];
    wire [99:0] lag_a    = slot_a_lag[0] ? lag_now : cur_hold;
    wire [99:0] lag_b    = slot_b_lag[0] ? lag_now : cur_hold;
    wire [99:0] lag_a1   = slot_a_lag[1] ? lag_now : cur_hold;
    wire [99:0] lag_b1   = slot_b_lag[1] ? lag_now : cur_hold;
    wire [99:0] lag_a2   = slot_a_lag[2] ? lag_hold : cur_hold;
    wire [99:0] lag_b2   = slot_b_lag[2] ? lag_hold : cur_hold;
    wire [99:0] lag_a3   = slot_a_lag[3] ? lag_hold : cur_hold;
    wire [99:0] lag_b3   = slot_b_lag[3] ? lag_hold : cur_hold;
    wire [99:0] decor_in = capture_rdata[99:0];

    always @(posedge clk) begin
        if (clear) begin
            g0_valid <= 1'b0;
            pair_b_pending <= 1'b0;
            decor_b_pending <= 1'b0;
        end else begin
            g0_valid <= 1'b0;
            pair_b_pending <= 1'b0;
            decor_b_pending <= 1'b0;
            if (pair_b_pending || decor_b_pending) begin
                g0_valid <= 1'b1;
            end else if (ctag3_valid && ctag3_kind != READ_CUR) begin
                g0_valid <= 1'b1;
                pair_b_pending <= (ctag3_kind == READ_LAG);
                decor_b_pending <= (ctag3_kind == READ_DECOR);
            end
        end

        if (ctag3_valid && ctag3_kind == READ_CUR) begin
            cur_hold <= capture_rdata[99:0];
        end
        if (ctag3_valid && ctag3_kind == READ_LAG) begin
            lag_hold <= capture_rdata[99:0];
            pair_b_sign <= ctag3_sign;
            pair_b_first <= ctag3_first;
            pair_b_emit <= ctag3_emit[3:2];
        end
        if (ctag3_valid && ctag3_kind == READ_DECOR) begin
            decor_word <= capture_rdata[99:0];
            decor_addr <= ctag3_addr;
        end

        if (pair_b_pending) begin
            g0_pair <= 1'b1;
            g0_sign <= pair_b_sign;
            g0_first <= pair_b_first;
            g0_emit <= pair_b_emit;
            g0_plain <= 1'b0;
            g0_x0 <= narrow(channel(lag_a2, slot_a_channel[2]));
            g0_y0 <= channel(lag_b2, slot_b_channel[2]);
            g0_x1 <= narrow(channel(lag_a3, slot_a_channel[3]));
            g0_y1 <= channel(lag_b3, slot_b_channel[3]);
        end else if (decor_b_pending) begin
            // Second decorrelation product t32 psi3
            g0_pair <= 1'b1;
            g0_sign <= 1'b0;
            g0_first <= 1'b0;
            g0_emit <= 2'd0;
            g0_plain <= 1'b1;
            g0_x0 <= 24'd0;
            g0_y0 <= 32'd0;
            g0_x1 <= narrow(channel(decor_word, CH_PHI3));
            g0_y1 <= t32;
        end else if (ctag3_kind == READ_DECOR) begin
            // First decorrelation products t21 psi1 and t31 psi1
            g0_pair <= 1'b0;
            g0_sign <= 1'b0;
            g0_first <= 1'b0;
            g0_emit <= 2'd0;
            g0_plain <= 1'b1;
            g0_x0 <= narrow(channel(decor_in, CH_PHI1));
            g0_y0 <= t21;
            g0_x1 <= narrow(channel(decor_in, CH_PHI1));
            g0_y1 <= t31;
        end else begin
            g0_pair <= 1'b0;
            g0_sign <= ctag3_sign;
            g0_first <= ctag3_first;
            g0_emit <= ctag3_emit[1:0];
            g0_plain <= 1'b0;
            g0_x0 <= narrow(channel(lag_a, slot_a_channel[0]));
            g0_y0 <= channel(lag_b, slot_b_channel[0]);
            g0_x1 <= narrow(channel(lag_a1, slot_a_channel[1]));
            g0_y1 <= channel(lag_b1, slot_b_channel[1]);
        end
    end

    // -----------------------------------------------------------------------
    // Two complex multipliers, 12 x 16 bits
    // -----------------------------------------------------------------------

    wire signed [11:0] x0_re = g0_x0[23:12];
    wire signed [11:0] x0_im = g0_x0[11:0];
    wire signed [15:0] y0_re = g0_y0[31:16];
    wire signed [15:0] y0_im = g0_y0[15:0];
    wire signed [11:0] x1_re = g0_x1[23:12];
    wire signed [11:0] x1_im = g0_x1[11:0];
    wire signed [15:0] y1_re = g0_y1[31:16];
    wire signed [15:0] y1_im = g0_y1[15:0];

    always @(posedge clk) begin
        if (clear) begin
            g1_valid <= 1'b0;
        end else begin
            g1_valid <= g0_valid;
        end
        g1_pair <= g0_pair;
        g1_sign <= g0_sign;
        g1_first <= g0_first;
        g1_emit <= g0_emit;
        g1_plain <= g0_plain;
        p0_rr <= x0_re * y0_re;
        p0_ii <= x0_im * y0_im;
        p0_ri <= x0_re * y0_im;
        p0_ir <= x0_im * y0_re;
        p1_rr <= x1_re * y1_re;
        p1_ii <= x1_im * y1_im;
        p1_ri <= x1_re * y1_im;
        p1_ir <= x1_im * y1_re;
    end

    // conj(x) y, or x y for the decorrelation
    always @(posedge clk) begin
        if (clear) begin
            g2_valid <= 1'b0;
        end else begin
            g2_valid <= g1_valid & ~g1_plain;
        end
        g2_pair <= g1_pair;
        g2_sign <= g1_sign;
        g2_first <= g1_first;
        g2_emit <= g1_emit;
        if (g1_plain) begin
            term0_re <= 29'(p0_rr) - 29'(p0_ii);
            term0_im <= 29'(p0_ri) + 29'(p0_ir);
            term1_re <= 29'(p1_rr) - 29'(p1_ii);
            term1_im <= 29'(p1_ri) + 29'(p1_ir);
        end else begin
            term0_re <= 29'(p0_rr) + 29'(p0_ii);
            term0_im <= 29'(p0_ri) - 29'(p0_ir);
            term1_re <= 29'(p1_rr) + 29'(p1_ii);
            term1_im <= 29'(p1_ri) - 29'(p1_ir);
        end
    end

    // -----------------------------------------------------------------------
    // Accumulators
    // -----------------------------------------------------------------------
    // A part of one product is at most 2 * 2^11 * 2^13 = 2^25 and a sum has
    // at most 257 terms, so 36 bits hold every sum and every step of the walk.

    wire signed [35:0] add0_re = g2_sign ? -36'(term0_re) : 36'(term0_re);
    wire signed [35:0] add0_im = g2_sign ? -36'(term0_im) : 36'(term0_im);
    wire signed [35:0] add1_re = g2_sign ? -36'(term1_re) : 36'(term1_re);
    wire signed [35:0] add1_im = g2_sign ? -36'(term1_im) : 36'(term1_im);
    wire [1:0]         slot0   = {g2_pair, 1'b0};
    wire [1:0]         slot1   = {g2_pair, 1'b1};

    always @(posedge clk) begin
        if (clear) begin
            latch_a <= 2'd0;
            latch_b <= 2'd0;
        end else begin
            latch_a <= (g2_valid && !g2_pair) ? g2_emit : 2'd0;
            latch_b <= (g2_valid && g2_pair) ? g2_emit : 2'd0;
        end
        if (g2_valid) begin
            acc_re[slot0] <= (g2_first ? 36'sd0 : acc_re[slot0]) + add0_re;
            acc_im[slot0] <= (g2_first ? 36'sd0 : acc_im[slot0]) + add0_im;
            acc_re[slot1] <= (g2_first ? 36'sd0 : acc_re[slot1]) + add1_re;
            acc_im[slot1] <= (g2_first ? 36'sd0 : acc_im[slot1]) + add1_im;
        end
    end

    // -----------------------------------------------------------------------
    // Decorrelation result
    // -----------------------------------------------------------------------

    function automatic [11:0] round_sat12(input signed [11:0] base, input signed [29:0] value);
        reg signed [29:0] rounded;
        reg signed [17:0] total;
        begin
            // Keep both operands signed so that the shift stays arithmetic
            rounded = (value >>> 13) + $signed({29'd0, value[12] & ((|value[11:0]) | value[13])});
            total = 18'(base) + 18'(rounded);
            if (total > 18'sd2047) begin
                round_sat12 = 12'h7ff;
            end else if (total < -18'sd2048) begin
                round_sat12 = 12'h800;
            end else begin
                round_sat12 = total[11:0];
            end
        end
    endfunction

    // Stage counter: 1 when t21 psi1 and t31 psi1 are in term0 and term1,
    // 2 when t32 psi3 is in term1
    wire signed [29:0] phi5_sum = 30'(decor5_re) + 30'(term1_re);
    wire signed [29:0] phi5_sum_im = 30'(decor5_im) + 30'(term1_im);

    // One sample each four cycles. The result is ready one period after its
    // read, on a read slot, so the write is held one cycle more
    always @(posedge clk) begin
        if (clear) begin
            decor_stage <= 2'd0;
            decor_ready <= 1'b0;
            decor_write <= 1'b0;
        end else begin
            decor_ready <= (decor_stage == 2'd3);
            decor_write <= decor_ready;
            if (g1_valid && g1_plain && !g1_pair) begin
                decor_stage <= 2'd1;
            end else if (decor_stage != 2'd0) begin
                decor_stage <= decor_stage + 2'd1;
            end
        end
        if (decor_stage == 2'd1) begin
            decor3_re <= term0_re;
            decor3_im <= term0_im;
            decor5_re <= term1_re;
            decor5_im <= term1_im;
        end
        if (decor_stage == 2'd2) begin
            decor_waddr <= decor_addr;
            decor_wdata <= {28'd0, decor_word[99:76],
                            round_sat12(decor_word[75:64], 30'(decor3_re)),
                            round_sat12(decor_word[63:52], 30'(decor3_im)),
                            round_sat12(decor_word[51:40], phi5_sum),
                            round_sat12(decor_word[39:28], phi5_sum_im),
                            decor_word[27:0]};
        end
    end

    // -----------------------------------------------------------------------
    // Emission and read-modify-write of the Gram memories
    // -----------------------------------------------------------------------

    function automatic [31:0] round_entry(input signed [35:0] value);
        reg signed [35:0] rounded;
        begin
            rounded = (value >>> 2) + $signed({35'd0, value[1] & (value[0] | value[2])});
            if (rounded > 36'sh07fffffff) begin
                round_entry = 32'h7fffffff;
            end else if (rounded < -36'sh080000000) begin
                round_entry = 32'h80000000;
            end else begin
                round_entry = rounded[31:0];
            end
        end
    endfunction

    // Entries leave the queue in order. An entry waits while a read of the
    // same word is in flight, and a returning read is written at once. A
    // queue place is free again once its entry is written.
    wire [1:0] read_place = queue_read[1:0];
    wire       entry_any  = (queue_read != queue_tail);
    wire [9:0] entry_word = queue_word[read_place];
    wire       hazard     = (wtag1_valid && queue_word[wtag1_entry[1:0]] == entry_word)
                          | (wtag2_valid && queue_word[wtag2_entry[1:0]] == entry_word)
                          | (wtag3_valid && queue_word[wtag3_entry[1:0]] == entry_word);
    wire       write_now  = wtag3_valid;
    wire       read_now   = ~write_now & entry_any & ~hazard;
    wire [31:0] write_re  = round_entry(queue_re[wtag3_entry[1:0]]);
    wire [31:0] write_im  = round_entry(queue_im[wtag3_entry[1:0]]);

    // Emissions leaving the multipliers this cycle, in slot order
    wire [1:0] latch_bits = latch_a | latch_b;
    wire       latch_pair = (latch_b != 2'd0);
    wire [2:0] pushes     = 3'(latch_bits[0]) + 3'(latch_bits[1]);

    integer e;

    always @(posedge clk) begin
        if (clear) begin
            queue_tail <= 3'd0;
            queue_read <= 3'd0;
            queue_free <= 3'd0;
            emits_in_flight <= 3'd0;
            wtag1_valid <= 1'b0;
            wtag2_valid <= 1'b0;
            wtag3_valid <= 1'b0;
            ram_ce_int <= 1'b0;
            ram_we_int <= 1'b0;
        end else begin
            wtag1_valid <= read_now;
            wtag2_valid <= wtag1_valid;
            wtag3_valid <= wtag2_valid;
            ram_ce_int <= read_now | write_now;
            ram_we_int <= write_now;
            queue_tail <= queue_tail + pushes;
            queue_read <= queue_read + 3'(read_now);
            queue_free <= queue_free + 3'(write_now);
            emits_in_flight <= emits_in_flight + emits_new - pushes;
        end

        // Push one or two slots of a pair and step their diagonals
        if (latch_bits[0]) begin
            queue_re[queue_tail[1:0]] <= acc_re[{latch_pair, 1'b0}];
            queue_im[queue_tail[1:0]] <= acc_im[{latch_pair, 1'b0}];
            queue_word[queue_tail[1:0]] <= slot_rowword[{latch_pair, 1'b0}] + {5'd0, slot_col[{latch_pair, 1'b0}][5:1]};
            queue_half[queue_tail[1:0]] <= slot_col[{latch_pair, 1'b0}][0];
        end
        if (latch_bits[1]) begin
            queue_re[2'(queue_tail + 3'(latch_bits[0]))] <= acc_re[{latch_pair, 1'b1}];
            queue_im[2'(queue_tail + 3'(latch_bits[0]))] <= acc_im[{latch_pair, 1'b1}];
            queue_word[2'(queue_tail + 3'(latch_bits[0]))] <= slot_rowword[{latch_pair, 1'b1}]
                                                          + {5'd0, slot_col[{latch_pair, 1'b1}][5:1]};
            queue_half[2'(queue_tail + 3'(latch_bits[0]))] <= slot_col[{latch_pair, 1'b1}][0];
        end
        for (e = 0; e < 4; e = e + 1) begin
            if (state == S_SETUP && !clear) begin
                slot_a_channel[e] <= setup_a_channel[e];
                slot_a_lag[e] <= setup_a_lag[e];
                slot_b_channel[e] <= setup_b_channel[e];
                slot_b_lag[e] <= setup_b_lag[e];
                slot_length[e] <= setup_length[e];
                slot_row[e] <= setup_row[e];
                slot_col[e] <= setup_col[e];
                slot_rowword[e] <= setup_vector[e] ? 10'(ZBASE) : row_word(setup_row[e]);
            end else if ((e < 2 && latch_a[e % 2]) || (e >= 2 && latch_b[e % 2])) begin
                slot_row[e] <= slot_row[e] + 6'd1;
                slot_col[e] <= slot_col[e] + 6'd1;
                slot_rowword[e] <= slot_rowword[e] + {5'd0, slot_row[e][5:1]} + 10'd1;
            end
        end

        if (write_now) begin
            ram_word_int <= queue_word[wtag3_entry[1:0]];
            ram_wdata_int <= queue_half[wtag3_entry[1:0]] ? {write_re, write_im, ram_read[63:0]}
                                                          : {ram_read[127:64], write_re, write_im};
        end else begin
            ram_word_int <= entry_word;
        end
        wtag1_entry <= queue_read;
        wtag2_entry <= wtag1_entry;
        wtag3_entry <= wtag2_entry;
    end

endmodule
