// ===========================================================================
// chol_solver.sv    Cholesky factor, substitution and coefficient write
// ===========================================================================

module chol_solver #(
    parameter LINEAR_TAPS = 32
) (
    input              clk,
    input              rst,

    // Phase control
    input              start,
    input              mode,
    output reg         done,
    output reg         pivot_fail,

    // Configuration
    input      [30:0]  dload,
    input              drop_enable,
    input              active_page,

    // Gram memory access
    output reg         ram_ce,
    output reg         ram_we,
    output     [1:0]   ram_select,
    output     [7:0]   ram_addr,
    output     [127:0] ram_wdata,
    input      [127:0] ram_rdata,

    // New transform
    output reg [31:0]  new_t21,
    output reg [31:0]  new_t31,
    output reg [31:0]  new_t32,

    // Coefficient write to the idle page
    output             cw_valid,
    output     [1:0]   cw_lane,
    output     [4:0]   cw_addr,
    output     [45:0]  cw_data,

    // Nonlinear columns dropped by the last NxN solve
    output reg [15:0]  drop_mask
);

    // -----------------------------------------------------------------------
    // Gram memory map
    // -----------------------------------------------------------------------
    // The three memories form one space of 768 words, word w in memory
    // w / 256 at address w mod 256. Entry (i, k) of the lower triangle is in
    // word rowword(i) + k / 2, half k mod 2, where rowword(i) = (i + 1)^2 / 4
    // rounded down, so that every row starts in a fresh word. Half 0 is bits
    // [63:0] and an entry is {I[31:0], Q[31:0]}. The vector c, later z and
    // then w, starts at word rowword(N), entry i in half i mod 2. The factor
    // overwrites g, and the diagonal place of row j takes {r_j, k_j}. The 3x3
    // order covariance uses rows 0 to 2 of the same map.

    localparam integer N      = LINEAR_TAPS + 16;
    localparam integer TAPS   = LINEAR_TAPS;
    localparam integer ZBASE  = ((N + 1) * (N + 1)) / 4;
    localparam integer TOP    = (N - 1) / 2;
    localparam integer TOP_LO = ((2 * TOP + 1) * (2 * TOP + 1)) / 4;
    localparam integer TOP_HI = ((2 * TOP + 2) * (2 * TOP + 2)) / 4;

    // Controller states
    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_RUN    = 3'd1;
    localparam [2:0] S_RESULT = 3'd2;
    localparam [2:0] S_FINISH = 3'd3;
    localparam [2:0] S_HOLD   = 3'd4;

    // Jobs: one sum each, or one transform step
    localparam [2:0] J_DIAG   = 3'd0;
    localparam [2:0] J_ROW    = 3'd1;
    localparam [2:0] J_FWD    = 3'd2;
    localparam [2:0] J_BWD    = 3'd3;
    localparam [2:0] J_RAW    = 3'd4;
    localparam [2:0] J_DIRECT = 3'd5;

    // Steps of a job, each at most one memory read
    localparam [2:0] P_X    = 3'd0;
    localparam [2:0] P_X1   = 3'd1;
    localparam [2:0] P_X2   = 3'd2;
    localparam [2:0] P_BASE = 3'd3;
    localparam [2:0] P_R    = 3'd4;
    localparam [2:0] P_Y    = 3'd5;

    // Multiplier operations
    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_PAIR   = 3'd1;
    localparam [2:0] OP_SINGLE = 3'd2;
    localparam [2:0] OP_DIAG2  = 3'd3;
    localparam [2:0] OP_DIAG1  = 3'd4;
    localparam [2:0] OP_NULL   = 3'd5;
    localparam [2:0] OP_SCALE  = 3'd6;
    localparam [2:0] OP_DIRECT = 3'd7;

    // Multiplier phases
    localparam [3:0] PH_NONE = 4'd0;
    localparam [3:0] PH_A    = 4'd1;
    localparam [3:0] PH_B    = 4'd2;
    localparam [3:0] PH_C    = 4'd3;
    localparam [3:0] PH_SB   = 4'd4;
    localparam [3:0] PH_D1   = 4'd5;
    localparam [3:0] PH_D2   = 4'd6;
    localparam [3:0] PH_S1   = 4'd7;
    localparam [3:0] PH_S2   = 4'd8;

    // Product forms: L conj(L), L z, conj(L) w
    localparam [1:0] F_XCY = 2'd0;
    localparam [1:0] F_XY  = 2'd1;
    localparam [1:0] F_CXY = 2'd2;

    // Result kinds
    localparam [2:0] K_DIAG = 3'd0;
    localparam [2:0] K_L    = 3'd1;
    localparam [2:0] K_Z    = 3'd2;
    localparam [2:0] K_W    = 3'd3;
    localparam [2:0] K_RAW  = 3'd4;
    localparam [2:0] K_DIR  = 3'd5;
    localparam [2:0] K_DW   = 3'd6;

    // Capture of the x word
    localparam [1:0] X_NONE = 2'd0;
    localparam [1:0] X_FULL = 2'd1;
    localparam [1:0] X_LOW  = 2'd2;
    localparam [1:0] X_HIGH = 2'd3;

    // -----------------------------------------------------------------------
    // Run control
    // -----------------------------------------------------------------------
    // start is a level: its rising edge starts a run and a low level returns
    // every control flop to idle.

    reg          start_seen;
    wire         run_begin = start & ~start_seen;
    wire         clear     = rst | ~start;

    reg  [2:0]   state;
    reg          run_mode;
    reg  [5:0]   size;
    reg          failed;
    reg  [1:0]   tstep;

    // Current job
    reg  [2:0]   job;
    reg  [2:0]   step;
    reg  [5:0]   grp;
    reg  [5:0]   jrow;
    reg  [5:0]   jcol;
    reg  [9:0]   row_word;
    reg  [9:0]   col_word;
    reg  [9:0]   bw_low;
    reg  [9:0]   bw_high;

    // Issue bookkeeping
    reg  [1:0]   mult_wait;
    reg  [2:0]   base_wait;
    reg  [2:0]   claim_wait;
    reg  [9:1]   post_stage;
    reg          handoff_pending;
    reg          flight_claim_dw;

    // Row in flight between its last operation and the handoff
    reg  [2:0]   flight_kind;
    reg  [9:0]   flight_word;
    reg          flight_half;
    reg  [5:0]   flight_index;

    // Sum waiting for its scale
    reg          pending_valid;
    reg  [2:0]   pending_kind;
    reg  [9:0]   pending_word;
    reg          pending_half;
    reg  [5:0]   pending_index;
    reg  [62:0]  pending_re;
    reg  [62:0]  pending_im;
    reg          pending_over_re;
    reg          pending_over_im;
    reg          pending_sign_re;
    reg          pending_sign_im;
    reg          pending_positive;
    reg          pending_small;

    // Root and scale factor of the current column or row
    reg          root_busy;
    reg          r_valid;
    wire [31:0]  r_value;
    wire [4:0]   r_shift;
    reg          dw_pending;
    reg  [9:0]   dw_word;
    reg          dw_half;

    // Dropped orders of the 3x3
    reg  [1:0]   order_drop;

    // -----------------------------------------------------------------------
    // Job geometry
    // -----------------------------------------------------------------------

    reg  [5:0]   count;

    always @(*) begin
        case (job)
            J_ROW, J_DIAG: count = jcol;
            J_FWD:         count = jrow;
            J_BWD:         count = 6'(N - 1) - jrow;
            default:       count = 6'd0;
        endcase
    end

    wire         count_zero  = (count == 6'd0);
    wire         count_odd   = count[0];
    wire [6:0]   grp_span    = {grp, 1'b0} + 7'd2;
    wire         fwd_last    = (grp_span >= {1'b0, count});
    wire         next_last   = (grp_span + 7'd2 >= {1'b0, count});
    wire [5:0]   bwd_bottom  = (jrow + 6'd1) >> 1;
    wire         bwd_last    = (grp == bwd_bottom);
    wire         low_valid   = ({grp, 1'b0} >= {1'b0, jrow} + 7'd1);
    wire         high_valid  = ({grp, 1'b1} <= 7'(N - 1));
    wire         next_low    = ({grp - 6'd1, 1'b0} >= {1'b0, jrow} + 7'd1);
    wire         near_end    = ({1'b0, size} - {1'b0, jcol} <= 7'd3);

    // Transform steps read L10, L21 and L20 with r0, r1 and r0
    wire [5:0]   raw_word    = (tstep == 2'd0) ? 6'd1 : 6'd2;
    wire         raw_half    = (tstep == 2'd1);
    wire [5:0]   raw_r_word  = (tstep == 2'd1) ? 6'd1 : 6'd0;
    wire         raw_r_half  = (tstep == 2'd1);

    // -----------------------------------------------------------------------
    // Step of the current job
    // -----------------------------------------------------------------------

    reg          want;
    reg          want_read;
    reg  [9:0]   want_start;
    reg  [5:0]   want_offset;
    reg  [1:0]   want_capx;
    reg          want_xhalf;
    reg          want_xzero;
    reg          want_capy;
    reg          want_capbase;
    reg          want_basehalf;
    reg          want_capr;
    reg          want_rhalf;
    reg  [2:0]   want_op;
    reg  [1:0]   want_form;
    reg          want_last;
    reg          want_idle;
    reg          step_final;
    reg  [2:0]   step_next;
    reg          grp_advance;

    always @(*) begin
        want = (state == S_RUN) & ~failed;
        want_read = 1'b1;
        want_start = row_word;
        want_offset = grp;
        want_capx = X_NONE;
        want_xhalf = jrow[0];
        want_xzero = 1'b0;
        want_capy = 1'b0;
        want_capbase = 1'b0;
        want_basehalf = 1'b0;
        want_capr = 1'b0;
        want_rhalf = 1'b0;
        want_op = OP_NONE;
        want_form = F_XCY;
        want_last = 1'b0;
        want_idle = 1'b0;
        step_final = 1'b0;
        step_next = step;
        grp_advance = 1'b0;
        case (job)
            // Row i of column j: x from row i, y from row j, base g_ij
            J_ROW: begin
                case (step)
                    P_X: begin
                        want_capx = X_FULL;
                        want_capbase = fwd_last & count_odd;
                        want_basehalf = 1'b1;
                        step_next = P_Y;
                    end
                    P_BASE: begin
                        want_offset = {1'b0, jcol[5:1]};
                        want_capbase = 1'b1;
                        want_op = count_zero ? OP_NULL : OP_NONE;
                        want_last = count_zero;
                        step_final = count_zero;
                        step_next = P_X;
                    end
                    default: begin
                        want_start = col_word;
                        want_capy = 1'b1;
                        want_op = (fwd_last & count_odd) ? OP_SINGLE : OP_PAIR;
                        want_last = fwd_last;
                        step_final = fwd_last;
                        grp_advance = ~fwd_last;
                        step_next = (next_last & ~count_odd) ? P_BASE : P_X;
                    end
                endcase
            end

            // Pivot of column j from row j alone, with the diagonal load
            J_DIAG: begin
                want_start = col_word;
                if (step == P_BASE) begin
                    want_offset = {1'b0, jcol[5:1]};
                    want_capbase = 1'b1;
                    want_op = count_zero ? OP_NULL : OP_NONE;
                    want_last = count_zero;
                    step_final = count_zero;
                    step_next = P_Y;
                end else begin
                    want_capy = 1'b1;
                    want_capbase = fwd_last & count_odd;
                    want_basehalf = 1'b1;
                    want_op = (fwd_last & count_odd) ? OP_DIAG1 : OP_DIAG2;
                    want_last = fwd_last;
                    want_idle = fwd_last & near_end;
                    step_final = fwd_last;
                    grp_advance = ~fwd_last;
                    step_next = (next_last & ~count_odd) ? P_BASE : P_Y;
                end
            end

            // Forward substitution row i: x from row i, y from z
            J_FWD: begin
                case (step)
                    P_X: begin
                        want_capx = X_FULL;
                        want_capr = fwd_last & count_odd;
                        want_rhalf = 1'b1;
                        want_idle = fwd_last & count_odd;
                        step_next = (fwd_last & ~count_odd) ? P_BASE : P_Y;
                    end
                    P_BASE: begin
                        want_start = 10'(ZBASE);
                        want_offset = {1'b0, jrow[5:1]};
                        want_capbase = 1'b1;
                        want_op = count_zero ? OP_NULL : OP_NONE;
                        want_last = count_zero;
                        step_final = count_zero;
                        step_next = P_R;
                    end
                    P_R: begin
                        want_offset = {1'b0, jrow[5:1]};
                        want_capr = 1'b1;
                        want_idle = 1'b1;
                        step_next = count_zero ? P_BASE : P_Y;
                    end
                    default: begin
                        want_start = 10'(ZBASE);
                        want_capy = 1'b1;
                        want_capbase = fwd_last & count_odd;
                        want_basehalf = 1'b1;
                        want_op = (fwd_last & count_odd) ? OP_SINGLE : OP_PAIR;
                        want_form = F_XY;
                        want_last = fwd_last;
                        want_idle = fwd_last;
                        step_final = fwd_last;
                        grp_advance = ~fwd_last;
                        step_next = P_X;
                    end
                endcase
            end

            // Back substitution row i: L_ki of two rows k, then the w word
            J_BWD: begin
                case (step)
                    P_X1: begin
                        want_start = bw_low;
                        want_offset = {1'b0, jrow[5:1]};
                        want_capx = X_LOW;
                        step_next = high_valid ? P_X2 : (bwd_last ? (jrow[0] ? P_BASE : P_R) : P_Y);
                    end
                    P_X2: begin
                        want_start = bw_high;
                        want_offset = {1'b0, jrow[5:1]};
                        want_capx = X_HIGH;
                        want_xzero = ~low_valid;
                        step_next = bwd_last ? (jrow[0] ? P_BASE : P_R) : P_Y;
                    end
                    P_BASE: begin
                        want_start = 10'(ZBASE);
                        want_offset = {1'b0, jrow[5:1]};
                        want_capbase = 1'b1;
                        want_basehalf = jrow[0];
                        want_op = count_zero ? OP_NULL : OP_NONE;
                        want_last = count_zero;
                        step_final = count_zero;
                        step_next = P_R;
                    end
                    P_R: begin
                        want_offset = {1'b0, jrow[5:1]};
                        want_capr = 1'b1;
                        want_rhalf = jrow[0];
                        want_idle = 1'b1;
                        step_next = count_zero ? P_BASE : P_Y;
                    end
                    default: begin
                        want_start = 10'(ZBASE);
                        want_capy = 1'b1;
                        want_capbase = bwd_last & ~jrow[0];
                        want_op = high_valid ? OP_PAIR : OP_SINGLE;
                        want_form = F_CXY;
                        want_last = bwd_last;
                        want_idle = bwd_last;
                        step_final = bwd_last;
                        grp_advance = ~bwd_last;
                        step_next = next_low ? P_X1 : P_X2;
                    end
                endcase
            end

            // Transform entry L r at shift 33 + k
            J_RAW: begin
                want_start = 10'd0;
                if (step == P_R) begin
                    want_offset = raw_r_word;
                    want_capr = 1'b1;
                    want_rhalf = raw_r_half;
                    want_idle = 1'b1;
                    step_next = P_BASE;
                end else begin
                    want_offset = raw_word;
                    want_capbase = 1'b1;
                    want_basehalf = raw_half;
                    want_op = OP_NULL;
                    want_last = 1'b1;
                    step_final = 1'b1;
                end
            end

            // Product t21 t32, no memory read
            default: begin
                want_read = 1'b0;
                want_op = OP_DIRECT;
                want_form = F_XY;
                want_last = 1'b1;
                want_idle = 1'b1;
                step_final = 1'b1;
            end
        endcase
    end

    // -----------------------------------------------------------------------
    // Issue
    // -----------------------------------------------------------------------
    // One operation a cycle enters the tag pipeline: a read of the current
    // step, or the claim of the multipliers for a waiting scale. A claim of
    // the post stages for a diagonal write needs no tag. The post unit's
    // read and write take the port at fixed stages after their claim.

    wire         post_busy  = |post_stage[9:1];
    wire         post_idle  = ~handoff_pending & ~pending_valid & ~dw_pending & ~root_busy & ~post_busy;
    wire         port_taken = post_stage[6] | post_stage[8];

    wire         dw_claim    = dw_pending & (claim_wait == 3'd0) & ~failed;
    wire         scale_claim = ~dw_claim & pending_valid & (pending_kind != K_DIAG) & r_valid
                             & (mult_wait == 2'd0) & (claim_wait == 3'd0) & ~failed;

    reg  [1:0]   op_length;

    always @(*) begin
        case (want_op)
            OP_PAIR:                     op_length = 2'd3;
            OP_SINGLE, OP_DIAG2, OP_DIRECT: op_length = 2'd2;
            default:                     op_length = 2'd1;
        endcase
    end

    wire         want_mult = (want_op != OP_NONE) & (want_op != OP_NULL);
    wire         x_ready   = (want_capx == X_NONE) | (mult_wait <= ((want_capx == X_LOW) ? 2'd2 : 2'd1));
    wire         issue     = want & ~scale_claim
                           & (~want_read | ~port_taken)
                           & (~want_mult | (mult_wait == 2'd0))
                           & x_ready
                           & (~want_capbase | (base_wait == 3'd0))
                           & (~want_last | (~handoff_pending & ~pending_valid))
                           & (~want_idle | post_idle);

    // The read that carries a sum's base is the word its result goes to
    wire [9:0]   want_word = want_start + {4'd0, want_offset};
    reg  [9:0]   target_word;
    reg  [2:0]   job_kind;
    wire         job_half  = (job == J_ROW || job == J_DIAG) ? jcol[0] : jrow[0];
    wire [5:0]   job_index = (job == J_DIAG) ? jcol : jrow;

    always @(*) begin
        case (job)
            J_DIAG:  job_kind = K_DIAG;
            J_ROW:   job_kind = K_L;
            J_FWD:   job_kind = K_Z;
            J_BWD:   job_kind = K_W;
            J_RAW:   job_kind = K_RAW;
            default: job_kind = K_DIR;
        endcase
    end

    always @(posedge clk) begin
        if (clear) begin
            mult_wait <= 2'd0;
            base_wait <= 3'd0;
            claim_wait <= 3'd0;
            post_stage <= 9'd0;
            handoff_pending <= 1'b0;
        end else begin
            if (scale_claim) begin
                mult_wait <= 2'd1;
            end else if (issue && want_mult) begin
                mult_wait <= op_length - 2'd1;
            end else if (mult_wait != 2'd0) begin
                mult_wait <= mult_wait - 2'd1;
            end
            if (issue && want_last && want_mult) begin
                base_wait <= {1'b0, op_length} + 3'd1;
            end else if (base_wait != 3'd0) begin
                base_wait <= base_wait - 3'd1;
            end
            if (dw_claim || scale_claim) begin
                claim_wait <= 3'd5;
            end else if (claim_wait != 3'd0) begin
                claim_wait <= claim_wait - 3'd1;
            end
            post_stage <= {post_stage[8:1], dw_claim | scale_claim};
            if (issue && want_last) begin
                handoff_pending <= 1'b1;
            end else if (handoff) begin
                handoff_pending <= 1'b0;
            end
        end
        if (dw_claim || scale_claim) begin
            flight_claim_dw <= dw_claim;
        end
        if (issue && want_capbase) begin
            target_word <= want_word;
        end
        if (issue && want_last) begin
            flight_kind <= job_kind;
            flight_word <= want_capbase ? want_word : target_word;
            flight_half <= job_half;
            flight_index <= job_index;
        end
    end

    // -----------------------------------------------------------------------
    // Memory request and read tags
    // -----------------------------------------------------------------------

    reg  [9:0]   request_word;
    reg  [9:0]   post_word;
    reg          post_half;
    wire         post_kind_write;

    wire         post_read  = post_stage[6] & post_kind_write;
    wire         post_write = post_stage[8] & post_kind_write;

    always @(posedge clk) begin
        if (clear) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= post_read | post_write | (issue & want_read);
            ram_we <= post_write;
        end
        request_word <= port_taken ? post_word : want_word;
    end

    assign ram_select = request_word[9:8];
    assign ram_addr   = request_word[7:0];

    // Tag of an operation: captures on its read data and the multiplier work
    reg          tag1_valid, tag2_valid, tag3_valid;
    reg  [15:0]  tag1, tag2, tag3;

    wire [15:0]  issue_tag = scale_claim ? {13'd0, OP_SCALE}
                           : {want_capx, want_xhalf, want_xzero, want_capy, want_capbase,
                              want_basehalf, (job == J_DIAG) & run_mode, want_capr, want_rhalf,
                              want_form, want_last, want_op};

    always @(posedge clk) begin
        if (clear) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
        end else begin
            tag1_valid <= scale_claim | issue;
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
        end
        tag1 <= issue_tag;
        tag2 <= tag1;
        tag3 <= tag2;
    end

    wire [1:0]   rt_capx     = tag3[15:14];
    wire         rt_xhalf    = tag3[13];
    wire         rt_xzero    = tag3[12];
    wire         rt_capy     = tag3[11] & tag3_valid;
    wire         rt_capbase  = tag3[10] & tag3_valid;
    wire         rt_basehalf = tag3[9];
    wire         rt_baseload = tag3[8];
    wire         rt_capr     = tag3[7] & tag3_valid;
    wire         rt_rhalf    = tag3[6];
    wire [1:0]   rt_form     = tag3[5:4];
    wire         rt_last     = tag3[3];
    wire [2:0]   rt_op       = tag3_valid ? tag3[2:0] : OP_NONE;

    // -----------------------------------------------------------------------
    // Read captures
    // -----------------------------------------------------------------------

    reg  [127:0] x_word;
    reg  [127:0] y_word;
    reg  [31:0]  base_re;
    reg  [31:0]  base_im;

    wire [63:0]  x_source    = rt_xhalf ? ram_rdata[127:64] : ram_rdata[63:0];
    wire [63:0]  base_source = rt_basehalf ? ram_rdata[127:64] : ram_rdata[63:0];
    wire [63:0]  r_source    = rt_rhalf ? ram_rdata[127:64] : ram_rdata[63:0];
    wire [32:0]  loaded      = {1'b0, base_source[63:32]} + {2'b00, dload};
    wire [31:0]  diagonal    = loaded[32:31] != 2'b00 ? 32'h7fffffff : loaded[31:0];

    // Transform result t31 needs the entry rhte(L20 r0, 33 + k0), kept here
    wire         keep_raw;
    wire [63:0]  raw_result;

    always @(posedge clk) begin
        if (tag3_valid) begin
            case (rt_capx)
                X_FULL: x_word <= ram_rdata;
                X_LOW:  x_word[63:0] <= x_source;
                X_HIGH: begin
                    x_word[127:64] <= x_source;
                    if (rt_xzero) begin
                        x_word[63:0] <= 64'd0;
                    end
                end
                default: begin
                end
            endcase
        end
        if (rt_capy) begin
            y_word <= ram_rdata;
        end
        if (rt_capbase) begin
            base_re <= (rt_baseload) ? diagonal : base_source[63:32];
            base_im <= base_source[31:0];
        end else if (keep_raw) begin
            base_re <= raw_result[63:32];
            base_im <= raw_result[31:0];
        end
    end

    // -----------------------------------------------------------------------
    // Multiplier phases
    // -----------------------------------------------------------------------
    // A pair of terms (x word entries a + jb, a' + jb'; y word entries
    // c + jd, c' + jd') takes three cycles on the two multipliers, with the
    // products k1 = c (a +- b), k2 = a (d - c) or a (c + d), k3 = b (c +- d):
    //     A: k1, k2    B: k3, k1'    C: k2', k3'
    // A single term takes A and B. The first phase reads the y word from the
    // memory output, the others from y_word. The signs of the form and of
    // the subtraction are applied in the accumulator, so every factor sum
    // fits 33 bits. A diagonal term |c + jd|^2 is c c and d d in one phase,
    // and a scale is r a_hi and r a_lo for one part a cycle.

    reg  [3:0]   seq_phase;
    reg  [1:0]   seq_form;
    reg          seq_add;
    reg          seq_last;
    reg          seq_more;
    reg          seq_direct;

    reg  [3:0]   phase;
    reg  [1:0]   phase_form;
    reg          phase_add;
    reg          phase_last;
    reg          phase_first;
    reg          phase_direct;

    always @(*) begin
        phase = seq_phase;
        phase_form = seq_form;
        phase_add = seq_add;
        phase_last = seq_last & ~seq_more;
        phase_first = 1'b0;
        phase_direct = seq_direct;
        case (rt_op)
            OP_PAIR, OP_SINGLE: begin
                phase = PH_A;
                phase_form = rt_form;
                phase_add = 1'b0;
                phase_last = 1'b0;
                phase_first = 1'b1;
                phase_direct = 1'b0;
            end
            OP_DIRECT: begin
                phase = PH_A;
                phase_form = F_XY;
                phase_add = 1'b1;
                phase_last = 1'b0;
                phase_direct = 1'b1;
            end
            OP_DIAG2, OP_DIAG1: begin
                phase = PH_D1;
                phase_add = 1'b0;
                phase_last = rt_last & (rt_op == OP_DIAG1);
                phase_first = 1'b1;
                phase_direct = 1'b0;
            end
            OP_SCALE: begin
                phase = PH_S1;
                phase_last = 1'b0;
                phase_direct = 1'b0;
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk) begin
        if (clear) begin
            seq_phase <= PH_NONE;
            seq_more <= 1'b0;
        end else begin
            case (phase)
                PH_A: begin
                    seq_phase <= (rt_op == OP_PAIR) ? PH_B : PH_SB;
                    seq_more <= (rt_op == OP_PAIR);
                end
                PH_B: begin
                    seq_phase <= PH_C;
                    seq_more <= 1'b0;
                end
                PH_D1: begin
                    seq_phase <= (rt_op == OP_DIAG2) ? PH_D2 : PH_NONE;
                    seq_more <= 1'b0;
                end
                PH_S1: begin
                    seq_phase <= PH_S2;
                    seq_more <= 1'b0;
                end
                default: begin
                    seq_phase <= PH_NONE;
                    seq_more <= 1'b0;
                end
            endcase
        end
        if (rt_op != OP_NONE) begin
            seq_form <= phase_form;
            seq_add <= phase_add;
            seq_last <= rt_last;
            seq_direct <= phase_direct;
        end
    end

    // Operand entries
    function automatic [31:0] widen16(input [15:0] part);
        begin
            widen16 = {{16{part[15]}}, part};
        end
    endfunction

    wire [63:0]  x_low   = phase_direct ? {widen16(new_t21[31:16]), widen16(new_t21[15:0])} : x_word[63:0];
    wire [63:0]  y_low   = phase_direct ? {widen16(new_t32[31:16]), widen16(new_t32[15:0])}
                         : (phase_first ? ram_rdata[63:0] : y_word[63:0]);
    wire [31:0]  op_a    = x_low[63:32];
    wire [31:0]  op_b    = x_low[31:0];
    wire [31:0]  op_c    = y_low[63:32];
    wire [31:0]  op_d    = y_low[31:0];
    wire [31:0]  op_a1   = x_word[127:96];
    wire [31:0]  op_b1   = x_word[95:64];
    wire [31:0]  op_c1   = y_word[127:96];
    wire [31:0]  op_d1   = y_word[95:64];
    wire         form_xcy = (phase_form == F_XCY);
    wire         form_cxy = (phase_form == F_CXY);

    // Factor sums: first = +-P +-Q, and the second factor
    reg  [31:0]  sum1_p, sum1_q, sum2_p, sum2_q;
    reg          sum1_np, sum1_nq, sum2_np, sum2_nq;
    reg  [31:0]  second1, second2;
    reg          scale1, scale2;

    // Accumulator routing of each product: enable and negate, real and imaginary
    reg  [3:0]   route1, route2;

    always @(*) begin
        sum1_p = op_a;
        sum1_q = op_b;
        sum1_np = 1'b0;
        sum1_nq = form_cxy;
        second1 = op_c;
        sum2_p = op_c;
        sum2_q = op_d;
        sum2_np = ~form_xcy;
        sum2_nq = 1'b0;
        second2 = op_a;
        scale1 = 1'b0;
        scale2 = 1'b0;
        route1 = 4'b0000;
        route2 = 4'b0000;
        case (phase)
            PH_A: begin
                route1 = 4'b1010;
                route2 = {2'b00, 1'b1, form_xcy};
            end
            PH_B, PH_SB: begin
                sum1_p = op_c;
                sum1_q = op_d;
                sum1_nq = form_xcy;
                second1 = op_b;
                route1 = {1'b1, ~form_cxy, 2'b00};
                sum2_p = op_a1;
                sum2_q = op_b1;
                sum2_np = 1'b0;
                sum2_nq = form_cxy;
                second2 = op_c1;
                route2 = (phase == PH_B) ? 4'b1010 : 4'b0000;
            end
            PH_C: begin
                sum1_p = op_c1;
                sum1_q = op_d1;
                sum1_np = ~form_xcy;
                sum1_nq = 1'b0;
                second1 = op_a1;
                route1 = {2'b00, 1'b1, form_xcy};
                sum2_p = op_c1;
                sum2_q = op_d1;
                sum2_np = 1'b0;
                sum2_nq = form_xcy;
                second2 = op_b1;
                route2 = {1'b1, ~form_cxy, 2'b00};
            end
            PH_D1: begin
                sum1_p = op_c;
                sum1_q = 32'd0;
                sum1_nq = 1'b0;
                second1 = op_c;
                sum2_p = 32'd0;
                sum2_q = op_d;
                sum2_np = 1'b0;
                second2 = op_d;
                route1 = 4'b1000;
                route2 = 4'b1000;
            end
            PH_D2: begin
                sum1_p = op_c1;
                sum1_q = 32'd0;
                sum1_nq = 1'b0;
                second1 = op_c1;
                sum2_p = 32'd0;
                sum2_q = op_d1;
                sum2_np = 1'b0;
                second2 = op_d1;
                route1 = 4'b1000;
                route2 = 4'b1000;
            end
            PH_S1: begin
                scale1 = 1'b1;
                scale2 = 1'b1;
                second1 = pending_re[62:31];
                second2 = {1'b0, pending_re[30:0]};
            end
            PH_S2: begin
                scale1 = 1'b1;
                scale2 = 1'b1;
                second1 = pending_im[62:31];
                second2 = {1'b0, pending_im[30:0]};
            end
            default: begin
            end
        endcase
    end

    function automatic [32:0] factor_sum(input [31:0] p, input [31:0] q, input np, input nq);
        reg [32:0] wide_p;
        reg [32:0] wide_q;
        begin
            wide_p = {p[31], p} ^ {33{np}};
            wide_q = {q[31], q} ^ {33{nq}};
            factor_sum = wide_p + wide_q + {32'd0, np} + {32'd0, nq};
        end
    endfunction

    wire         subtract = ~phase_add;
    wire         phase_sum = (phase != PH_NONE) & (phase != PH_S1) & (phase != PH_S2);

    reg  signed [32:0] mult1_a, mult2_a;
    reg  signed [31:0] mult1_b, mult2_b;
    reg  [3:0]   mult_route1, mult_route2;
    reg          mult_valid;
    reg          mult_last;

    always @(posedge clk) begin
        if (clear) begin
            mult_valid <= 1'b0;
            mult_last <= 1'b0;
        end else begin
            mult_valid <= phase_sum;
            mult_last <= phase_sum & phase_last;
        end
        mult1_a <= scale1 ? {1'b0, r_value} : factor_sum(sum1_p, sum1_q, sum1_np, sum1_nq);
        mult2_a <= scale2 ? {1'b0, r_value} : factor_sum(sum2_p, sum2_q, sum2_np, sum2_nq);
        mult1_b <= second1;
        mult2_b <= second2;
        mult_route1 <= {route1[3], route1[2] ^ subtract, route1[1], route1[0] ^ subtract};
        mult_route2 <= {route2[3], route2[2] ^ subtract, route2[1], route2[0] ^ subtract};
    end

    // Registered products
    reg  signed [64:0] product1, product2;
    reg  [3:0]   product_route1, product_route2;
    reg          product_valid;
    reg          product_last;

    always @(posedge clk) begin
        if (clear) begin
            product_valid <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= mult_valid;
            product_last <= mult_last;
        end
        product1 <= mult1_a * mult1_b;
        product2 <= mult2_a * mult2_b;
        product_route1 <= mult_route1;
        product_route2 <= mult_route2;
    end

    // -----------------------------------------------------------------------
    // Accumulators
    // -----------------------------------------------------------------------
    // A part of one product is below 2^63 in magnitude and a sum has at most
    // 51 terms and g 2^30 < 2^61, with one unpaired Gauss product at most,
    // so 71 bits hold every sum exactly.

    reg  signed [70:0] acc_re, acc_im;
    reg          acc_fresh;
    reg          handoff;
    reg          handoff_base;

    function automatic [70:0] term(input signed [64:0] value, input enable, input negate);
        begin
            term = enable ? ({{6{value[64]}}, value} ^ {71{negate}}) : 71'd0;
        end
    endfunction

    // The accumulators load every cycle: a cycle without a product adds
    // nothing, because its routes are all off
    wire         acc_start   = acc_fresh & product_valid;
    wire [70:0]  acc_base_re = acc_start ? 71'd0 : acc_re;
    wire [70:0]  acc_base_im = acc_start ? 71'd0 : acc_im;
    wire [70:0]  carry_re    = {69'd0, product_route1[3] & product_route1[2]}
                             + {69'd0, product_route2[3] & product_route2[2]};
    wire [70:0]  carry_im    = {69'd0, product_route1[1] & product_route1[0]}
                             + {69'd0, product_route2[1] & product_route2[0]};

    always @(posedge clk) begin
        if (clear) begin
            acc_fresh <= 1'b1;
            handoff <= 1'b0;
            handoff_base <= 1'b0;
        end else begin
            if (product_valid) begin
                acc_fresh <= product_last;
            end
            handoff <= (product_valid & product_last) | (rt_op == OP_NULL);
            handoff_base <= (rt_op == OP_NULL);
        end
        acc_re <= acc_base_re + term(product1, product_route1[3], product_route1[2])
                + term(product2, product_route2[3], product_route2[2]) + carry_re;
        acc_im <= acc_base_im + term(product1, product_route1[1], product_route1[0])
                + term(product2, product_route2[1], product_route2[0]) + carry_im;
    end

    // -----------------------------------------------------------------------
    // Handoff: base added, sum waits for its scale
    // -----------------------------------------------------------------------

    // Transform steps scale -L, and the product t21 t32 takes the kept
    // result rhte(-L20 r0, 33 + k0) as its base
    wire [32:0]  negated_re = 33'd0 - {base_re[31], base_re};
    wire [32:0]  negated_im = 33'd0 - {base_im[31], base_im};

    reg  [70:0]  shifted_re, shifted_im;

    always @(*) begin
        case (flight_kind)
            K_W: begin
                shifted_re = {{19{base_re[31]}}, base_re, 20'd0};
                shifted_im = {{19{base_im[31]}}, base_im, 20'd0};
            end
            K_RAW: begin
                shifted_re = {{25{negated_re[32]}}, negated_re, 13'd0};
                shifted_im = {{25{negated_im[32]}}, negated_im, 13'd0};
            end
            K_DIR: begin
                shifted_re = {{26{base_re[31]}}, base_re, 13'd0};
                shifted_im = {{26{base_im[31]}}, base_im, 13'd0};
            end
            K_DIAG: begin
                shifted_re = {{9{base_re[31]}}, base_re, 30'd0};
                shifted_im = 71'd0;
            end
            default: begin
                shifted_re = {{9{base_re[31]}}, base_re, 30'd0};
                shifted_im = {{9{base_im[31]}}, base_im, 30'd0};
            end
        endcase
    end

    // A sum without terms is handed over from its base alone, one cycle
    // after the base arrives
    wire [70:0]  sum_re = (handoff_base ? 71'd0 : acc_re) + shifted_re;
    wire [70:0]  sum_im = (handoff_base ? 71'd0 : acc_im) + shifted_im;

    // Pivot decision of a column, on the registered pivot
    wire         take_diag   = pending_valid & (pending_kind == K_DIAG) & (claim_wait == 3'd0)
                             & ~root_busy & ~dw_pending & ~failed;
    wire         diag_linear = run_mode ? (pending_index < 6'(TAPS)) : (pending_index == 6'd0);
    wire         diag_fifth  = (pending_index >= 6'(TAPS + 8));
    wire         droppable   = drop_enable & ~diag_linear;
    wire         forced      = run_mode & ~diag_linear & (diag_fifth ? order_drop[1] : order_drop[0]);
    wire         drop_column = droppable & (~pending_positive | pending_small | forced);
    wire         pivot_bad   = ~droppable & ~pending_positive;
    wire         root_start  = take_diag & ~drop_column & ~pivot_bad;
    wire         column_drop = take_diag & drop_column;

    wire         root_done;
    wire         raw_capture = rt_capr;
    wire         direct_load = issue & (job == J_DIRECT);

    // The root register keeps r and k: the root's result, 0 for a dropped
    // column, r_i and k_i read from the diagonal place, or 2^18 with k = -15
    // for the product t21 t32
    wire         r_load          = column_drop | raw_capture | direct_load;
    wire [31:0]  r_load_mantissa = column_drop ? 32'd0 : (raw_capture ? r_source[63:32] : 32'h00040000);
    wire [4:0]   r_load_shift    = column_drop ? 5'd0 : (raw_capture ? r_source[4:0] : 5'h11);

    rsqrt_unit u_rsqrt (
        .clk           (clk),
        .rst           (clear),
        .start         (root_start),
        .value         (pending_re[60:0]),
        .load          (r_load),
        .load_mantissa (r_load_mantissa),
        .load_shift    (r_load_shift),
        .done          (root_done),
        .mantissa      (r_value),
        .shift         (r_shift)
    );

    always @(posedge clk) begin
        if (clear) begin
            pending_valid <= 1'b0;
            root_busy <= 1'b0;
            r_valid <= 1'b0;
            dw_pending <= 1'b0;
        end else begin
            if (handoff & ~failed) begin
                pending_valid <= 1'b1;
            end else if (scale_claim || take_diag) begin
                pending_valid <= 1'b0;
            end
            if (root_start) begin
                root_busy <= 1'b1;
                r_valid <= 1'b0;
            end else if (root_done) begin
                root_busy <= 1'b0;
                r_valid <= 1'b1;
            end else if (r_load) begin
                r_valid <= 1'b1;
            end
            if (root_done || column_drop) begin
                dw_pending <= 1'b1;
            end else if (dw_claim) begin
                dw_pending <= 1'b0;
            end
        end
        if (handoff) begin
            pending_kind <= flight_kind;
            pending_word <= flight_word;
            pending_half <= flight_half;
            pending_index <= flight_index;
            pending_re <= sum_re[62:0];
            pending_im <= sum_im[62:0];
            pending_over_re <= (sum_re[70:62] != {9{sum_re[70]}});
            pending_over_im <= (sum_im[70:62] != {9{sum_im[70]}});
            pending_sign_re <= sum_re[70];
            pending_sign_im <= sum_im[70];
            pending_positive <= ~sum_re[70] & (sum_re != 71'd0);
            pending_small <= (sum_re[70:36] == 35'd0);
        end
        if (take_diag) begin
            dw_word <= pending_word;
            dw_half <= pending_half;
        end
    end

    // Dropped orders of the 3x3 and dropped columns of the NxN, kept from the
    // start of a retrain's 3x3 solve until the next one
    always @(posedge clk) begin
        if (rst) begin
            order_drop <= 2'd0;
            drop_mask <= 16'd0;
        end else if (run_begin & ~mode) begin
            order_drop <= 2'd0;
            drop_mask <= 16'd0;
        end else if (column_drop) begin
            if (~run_mode && pending_index == 6'd1) begin
                order_drop[0] <= 1'b1;
            end
            if (~run_mode && pending_index == 6'd2) begin
                order_drop[1] <= 1'b1;
            end
            for (int i = 0; i < 16; i++) begin
                if (run_mode && pending_index == 6'(TAPS + i)) begin
                    drop_mask[i] <= 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Scale, round and saturate
    // -----------------------------------------------------------------------
    // The window a keeps 63 bits: with r >= 2^30 and a shift of at most 61,
    // a sum of 2^62 or more saturates, and a dropped column (r = 0) gives 0.
    // Every shift is 46 + k, from 31 to 61: the transform's L r at 33 + k is
    // taken as (L 2^13) r, and t21 t32 at 13 as (t21 t32) 2^18 at 31.

    reg  [2:0]   post_kind;
    reg  [5:0]   post_index;
    reg  [4:0]   post_shift;
    reg          post_over_re, post_over_im;
    reg          post_sign_re, post_sign_im;

    assign post_kind_write = (post_kind != K_RAW) & (post_kind != K_DIR);

    always @(posedge clk) begin
        if (post_stage[3]) begin
            if (flight_claim_dw) begin
                post_kind <= K_DW;
                post_word <= dw_word;
                post_half <= dw_half;
            end else begin
                post_kind <= pending_kind;
                post_word <= pending_word;
                post_half <= pending_half;
            end
            post_index <= pending_index;
            post_shift <= r_shift + 5'd15;
            post_over_re <= pending_over_re & (r_value != 32'd0);
            post_over_im <= pending_over_im & (r_value != 32'd0);
            post_sign_re <= pending_sign_re;
            post_sign_im <= pending_sign_im;
        end
    end

    // First stage, from the product registers: bits from 30 up of
    // a_hi r 2^31 + a_lo r shifted by s - 31, so that bit s - 1 (the half)
    // lands at place 0
    wire         round_part_im = post_stage[6];
    wire [65:0]  window     = {product1, 1'b0} + {{31{product2[64]}}, product2[64:30]};
    wire [65:0]  aligned    = $signed(window) >>> post_shift;
    wire [30:0]  low_mask   = ~(31'h7fffffff << post_shift);
    wire         narrow     = (post_kind == K_W);
    wire         part_over  = round_part_im ? post_over_im : post_over_re;
    wire         part_sign  = round_part_im ? post_sign_im : post_sign_re;
    wire [33:0]  wide_top   = aligned[65:32];
    wire [42:0]  narrow_top = aligned[65:23];
    wire         range_out  = narrow ? (narrow_top != {43{aligned[65]}}) : (wide_top != {34{aligned[65]}});

    reg  [31:0]  round_floor;
    reg          round_half;
    reg          round_sticky;
    reg          round_over;
    reg          round_sign;

    always @(posedge clk) begin
        round_floor <= aligned[32:1];
        round_half <= aligned[0];
        round_sticky <= (|product2[29:0]) | (|(window[30:0] & low_mask));
        round_over <= part_over | range_out;
        round_sign <= part_over ? part_sign : aligned[65];
    end

    // Second stage: round half to even, saturate to 32 or 23 bits
    wire         round_up  = round_half & (round_sticky | round_floor[0]);
    wire [32:0]  rounded   = {round_floor[31], round_floor} + {32'd0, round_up};
    wire [23:0]  rounded_w = {round_floor[22], round_floor[22:0]} + {23'd0, round_up};

    reg  [31:0]  saturated;

    always @(*) begin
        if (narrow) begin
            if (round_over) begin
                saturated = round_sign ? 32'hffc00000 : 32'h003fffff;
            end else if (rounded_w[23:22] == 2'b01) begin
                saturated = 32'h003fffff;
            end else begin
                saturated = {{9{rounded_w[22]}}, rounded_w[22:0]};
            end
        end else begin
            if (round_over) begin
                saturated = round_sign ? 32'h80000000 : 32'h7fffffff;
            end else if (rounded[32:31] == 2'b01) begin
                saturated = 32'h7fffffff;
            end else begin
                saturated = rounded[31:0];
            end
        end
    end

    reg  [31:0]  out_re, out_im;

    always @(posedge clk) begin
        if (post_stage[3] && flight_claim_dw) begin
            out_re <= r_value;
            out_im <= {{27{r_shift[4]}}, r_shift};
        end else begin
            if (post_stage[6] && post_kind != K_DW) begin
                out_re <= saturated;
            end
            if (post_stage[7] && post_kind != K_DW) begin
                out_im <= saturated;
            end
        end
    end

    // Result merged into the word read again two cycles before its write,
    // which the read port still shows in the write cycle
    assign ram_wdata = post_half ? {out_re, out_im, ram_rdata[63:0]} : {ram_rdata[127:64], out_re, out_im};

    // Coefficient write with each w
    assign cw_valid = post_stage[9] & (post_kind == K_W);
    assign cw_lane  = post_index[1:0];
    assign cw_addr  = {~active_page, post_index[5:2]};
    assign cw_data  = {out_re[22:0], out_im[22:0]};

    // Transform results
    wire         result_ready = post_stage[9] & ~post_kind_write;

    function automatic [15:0] sat16(input [31:0] value);
        begin
            if (value[31] && value[30:15] != 16'hffff) begin
                sat16 = 16'h8000;
            end else if (!value[31] && value[30:15] != 16'd0) begin
                sat16 = 16'h7fff;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    // Rounding is symmetric and a sum past the 32-bit range saturates in
    // 16 bits either way, so sat16(rhte(-x)) equals sat16(-sat32(rhte(x)))
    wire [31:0]  t_value     = {sat16(out_re), sat16(out_im)};

    assign keep_raw   = result_ready & (tstep == 2'd2);
    assign raw_result = {out_re, out_im};

    // -----------------------------------------------------------------------
    // Controller
    // -----------------------------------------------------------------------

    wire [5:0]   jcol_next     = jcol + 6'd1;
    wire [9:0]   row_word_next = row_word + {5'd0, jrow[5:1]} + 10'd1;
    wire [9:0]   col_word_next = col_word + {5'd0, jcol[5:1]} + 10'd1;

    // First step of a pivot sum over the given number of terms
    function automatic [2:0] diag_first(input [5:0] terms);
        begin
            diag_first = (terms == 6'd0 || terms == 6'd2) ? P_BASE : P_Y;
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            start_seen <= 1'b0;
            pivot_fail <= 1'b0;
            new_t21 <= 32'd0;
            new_t31 <= 32'd0;
            new_t32 <= 32'd0;
        end else begin
            start_seen <= start;
        end

        if (clear) begin
            state <= S_IDLE;
            done <= 1'b0;
            failed <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (run_begin) begin
                        run_mode <= mode;
                        size <= mode ? 6'(N) : 6'd3;
                        pivot_fail <= 1'b0;
                        tstep <= 2'd0;
                        job <= J_DIAG;
                        step <= P_BASE;
                        grp <= 6'd0;
                        jcol <= 6'd0;
                        col_word <= 10'd0;
                        state <= S_RUN;
                    end
                end

                S_RUN: begin
                    if (issue) begin
                        step <= step_next;
                        if (grp_advance) begin
                            if (job == J_BWD) begin
                                grp <= grp - 6'd1;
                                bw_low <= bw_low - {3'd0, grp, 1'b0};
                                bw_high <= bw_high - {3'd0, grp, 1'b0} - 10'd1;
                            end else begin
                                grp <= grp + 6'd1;
                            end
                        end
                        if (step_final && !failed) begin
                            grp <= 6'd0;
                            case (job)
                                J_DIAG: begin
                                    if (jcol == size - 6'd1) begin
                                        if (run_mode) begin
                                            job <= J_FWD;
                                            step <= P_R;
                                            jrow <= 6'd0;
                                            row_word <= 10'd0;
                                        end else begin
                                            job <= J_RAW;
                                            step <= P_R;
                                        end
                                    end else begin
                                        job <= J_ROW;
                                        step <= (jcol == 6'd0 || jcol == 6'd2) ? P_BASE : P_X;
                                        jrow <= jcol_next;
                                        row_word <= col_word_next;
                                    end
                                end
                                J_ROW: begin
                                    if (jrow == size - 6'd1) begin
                                        job <= J_DIAG;
                                        step <= diag_first(jcol_next);
                                        jcol <= jcol_next;
                                        col_word <= col_word_next;
                                    end else begin
                                        step <= (jcol == 6'd0 || jcol == 6'd2) ? P_BASE : P_X;
                                        jrow <= jrow + 6'd1;
                                        row_word <= row_word_next;
                                    end
                                end
                                J_FWD: begin
                                    if (jrow == 6'(N - 1)) begin
                                        job <= J_BWD;
                                        step <= P_R;
                                        grp <= 6'(TOP);
                                        bw_low <= 10'(TOP_LO);
                                        bw_high <= 10'(TOP_HI);
                                    end else begin
                                        step <= P_X;
                                        jrow <= jrow + 6'd1;
                                        row_word <= row_word_next;
                                    end
                                end
                                J_BWD: begin
                                    if (jrow == 6'd0) begin
                                        state <= S_FINISH;
                                    end else begin
                                        step <= (jrow - 6'd1 <= 6'(2 * TOP - 1)) ? P_X1 : P_X2;
                                        grp <= 6'(TOP);
                                        bw_low <= 10'(TOP_LO);
                                        bw_high <= 10'(TOP_HI);
                                        jrow <= jrow - 6'd1;
                                        row_word <= row_word - {4'd0, (jrow + 6'd1) >> 1};
                                    end
                                end
                                default: begin
                                    state <= S_RESULT;
                                end
                            endcase
                        end
                    end
                end

                // Transform steps, one result at a time
                S_RESULT: begin
                    if (result_ready) begin
                        tstep <= tstep + 2'd1;
                        case (tstep)
                            2'd0: new_t21 <= t_value;
                            2'd1: new_t32 <= t_value;
                            2'd2: begin
                            end
                            default: new_t31 <= t_value;
                        endcase
                        if (tstep == 2'd3) begin
                            state <= S_FINISH;
                        end else begin
                            job <= (tstep == 2'd2) ? J_DIRECT : J_RAW;
                            step <= (tstep == 2'd2) ? P_Y : P_R;
                            state <= S_RUN;
                        end
                    end
                end

                S_FINISH: begin
                    if (post_idle && !post_stage[9]) begin
                        done <= 1'b1;
                        state <= S_HOLD;
                    end
                end

                default: begin
                end
            endcase

            // A pivot that is not positive in a column that cannot be dropped
            if (take_diag && pivot_bad) begin
                failed <= 1'b1;
                pivot_fail <= 1'b1;
                state <= S_FINISH;
            end
        end
    end

endmodule
