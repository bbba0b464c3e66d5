// ===========================================================================
// gram_engine.sv    Order covariance, decorrelation and Gram matrix
// ===========================================================================

module gram_engine #(
    parameter LINEAR_TAPS = 32
) (
    input              clk,
    input              rst,
    input              scan_en,

    // Phase control
    input              start,
    input              mode,
    output reg         done,

    // Capture memory
    output reg         capture_ce,
    output reg         capture_we,
    output reg [7:0]   capture_addr,
    output     [127:0] capture_wdata,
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
    // A pass fixes a lag l and one sum conj(X[n - l]) Y[n] per lane. The
    // capture memory is read in chains of stride l (samples m, m + l,
    // m + 2l, ...), so every read pairs the word read before it with the
    // word itself, and both lanes take one complex product per cycle. The
    // sweep gives the first entry of each diagonal, and the walk steps along
    // it with the exact recursion E(k + 1) = E(k) + h(T - 2 - k) - h(255 - k).
    // Entries are written by read-modify-write in the solver's map: entry
    // (i, j) in word (i + 1)^2 / 4 + j / 2, and c as row N. Lane B never
    // takes y, so 12 x 12 products and 33-bit sums are exact there.

    localparam integer T    = LINEAR_TAPS;
    localparam integer N    = LINEAR_TAPS + 16;
    localparam [5:0]   ROW3 = 6'(T);
    localparam [5:0]   ROW5 = 6'(T + 8);
    localparam [5:0]   ROWC = 6'(N);

    // Sum kinds; in the covariance the first six name C entries instead
    localparam [3:0] K_NONE = 4'd0;
    localparam [3:0] K_11   = 4'd1;
    localparam [3:0] K_31P  = 4'd2;
    localparam [3:0] K_51P  = 4'd3;
    localparam [3:0] K_31M  = 4'd4;
    localparam [3:0] K_51M  = 4'd5;
    localparam [3:0] K_33   = 4'd6;
    localparam [3:0] K_55   = 4'd7;
    localparam [3:0] K_53P  = 4'd8;
    localparam [3:0] K_53M  = 4'd9;
    localparam [3:0] K_C1   = 4'd10;
    localparam [3:0] K_C3   = 4'd11;
    localparam [3:0] K_C5   = 4'd12;

    // Channels of a capture word
    localparam [1:0] CH_1 = 2'd0;
    localparam [1:0] CH_3 = 2'd1;
    localparam [1:0] CH_5 = 2'd2;
    localparam [1:0] CH_Y = 2'd3;

    // Controller states
    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_DECOR = 3'd1;
    localparam [2:0] S_SETUP = 3'd2;
    localparam [2:0] S_SWEEP = 3'd3;
    localparam [2:0] S_WALK  = 3'd4;
    localparam [2:0] S_DRAIN = 3'd5;
    localparam [2:0] S_HOLD  = 3'd6;

    // -----------------------------------------------------------------------
    // Pass table
    // -----------------------------------------------------------------------

    // The two sums of a pass take X from the same channel, so the lanes
    // share their X operand
    function automatic [3:0] lane_a_kind(input gram, input [5:0] l, input [2:0] q);
        begin
            lane_a_kind = K_NONE;
            if (!gram) begin
                case (q)
                    3'd0: lane_a_kind = K_31P;
                    3'd1: lane_a_kind = K_33;
                    default: lane_a_kind = K_55;
                endcase
            end else if (l == 6'd0) begin
                case (q)
                    3'd0: lane_a_kind = K_C1;
                    3'd1: lane_a_kind = K_51P;
                    3'd2: lane_a_kind = K_C3;
                    3'd3: lane_a_kind = K_C5;
                    default: lane_a_kind = K_53P;
                endcase
            end else if (l < 6'd8) begin
                case (q)
                    3'd0: lane_a_kind = K_C1;
                    3'd1: lane_a_kind = K_51P;
                    3'd2: lane_a_kind = K_C3;
                    3'd3: lane_a_kind = K_33;
                    3'd4: lane_a_kind = K_C5;
                    default: lane_a_kind = K_55;
                endcase
            end else begin
                lane_a_kind = (q == 3'd0) ? K_C1 : K_51P;
            end
        end
    endfunction

    function automatic [3:0] lane_b_kind(input gram, input [5:0] l, input [2:0] q);
        begin
            lane_b_kind = K_NONE;
            if (!gram) begin
                case (q)
                    3'd0: lane_b_kind = K_11;
                    3'd1: lane_b_kind = K_53P;
                    default: lane_b_kind = K_51M;
                endcase
            end else if (l == 6'd0) begin
                case (q)
                    3'd0: lane_b_kind = K_11;
                    3'd1: lane_b_kind = K_31P;
                    3'd2: lane_b_kind = K_33;
                    3'd3: lane_b_kind = K_55;
                    default: lane_b_kind = K_NONE;
                endcase
            end else if (l < 6'd8) begin
                case (q)
                    3'd0: lane_b_kind = K_11;
                    3'd1: lane_b_kind = K_31P;
                    3'd2: lane_b_kind = K_31M;
                    3'd3: lane_b_kind = K_53P;
                    3'd4: lane_b_kind = K_51M;
                    default: lane_b_kind = K_53M;
                endcase
            end else begin
                lane_b_kind = (q == 3'd0) ? K_11 : K_31P;
            end
        end
    endfunction

    // {x channel, y channel, conj on the newer sample, row, column, length}
    function automatic [22:0] kind_fields(input gram, input [3:0] kind, input [5:0] l);
        reg [1:0] x_channel;
        reg [1:0] y_channel;
        reg       swap;
        reg [5:0] row;
        reg [5:0] col;
        reg [5:0] length;
        reg [5:0] short;
        begin
            short = (6'(T) - l < 6'd8) ? 6'(T) - l : 6'd8;
            x_channel = CH_1;
            y_channel = CH_1;
            swap = 1'b0;
            row = 6'd0;
            col = 6'd0;
            length = 6'd8 - l;
            case (kind)
                K_11: begin
                    row = l;
                    length = 6'(T) - l;
                end
                K_31P: begin
                    y_channel = CH_3;
                    swap = 1'b1;
                    row = ROW3;
                    col = l;
                    length = short;
                end
                K_51P: begin
                    y_channel = CH_5;
                    swap = 1'b1;
                    row = ROW5;
                    col = l;
                    length = short;
                end
                K_31M: begin
                    x_channel = CH_3;
                    row = ROW3 + l;
                end
                K_51M: begin
                    x_channel = CH_5;
                    row = ROW5 + l;
                end
                K_33: begin
                    x_channel = CH_3;
                    y_channel = CH_3;
                    row = ROW3 + l;
                    col = ROW3;
                end
                K_55: begin
                    x_channel = CH_5;
                    y_channel = CH_5;
                    row = ROW5 + l;
                    col = ROW5;
                end
                K_53P: begin
                    x_channel = CH_3;
                    y_channel = CH_5;
                    swap = 1'b1;
                    row = ROW5;
                    col = ROW3 + l;
                end
                K_53M: begin
                    x_channel = CH_5;
                    y_channel = CH_3;
                    row = ROW5 + l;
                    col = ROW3;
                end
                K_C1, K_C3, K_C5: begin
                    x_channel = (kind == K_C1) ? CH_1 : (kind == K_C3) ? CH_3 : CH_5;
                    y_channel = CH_Y;
                    row = ROWC;
                    col = (kind == K_C1) ? l : (kind == K_C3) ? ROW3 + l : ROW5 + l;
                    length = 6'd1;
                end
                default: begin
                    length = 6'd0;
                end
            endcase

            // Covariance: C_ab = sum conj(psi_b) psi_a into rows 0 to 2, and
            // C_51 as the conjugate of sum conj(psi5) psi1
            if (!gram) begin
                swap = (kind == K_51M);
                length = 6'd1;
                case (kind)
                    K_31P: {row, col} = {6'd1, 6'd0};
                    K_51M: {row, col} = {6'd2, 6'd0};
                    K_33:  {row, col} = {6'd1, 6'd1};
                    K_55:  {row, col} = {6'd2, 6'd2};
                    K_53P: {row, col} = {6'd2, 6'd1};
                    default: {row, col} = {6'd0, 6'd0};
                endcase
            end
            kind_fields = {x_channel, y_channel, swap, row, col, length};
        end
    endfunction

    function automatic [9:0] row_word(input [5:0] row);
        reg [11:0] square;
        begin
            square = ({6'd0, row} + 12'd1) * ({6'd0, row} + 12'd1);
            row_word = square[11:2];
        end
    endfunction

    // -----------------------------------------------------------------------
    // Controller
    // -----------------------------------------------------------------------

    wire         clear     = rst | ~start;

    reg  [2:0]   state;
    reg  [5:0]   lag;
    reg  [2:0]   pass;
    reg  [8:0]   read_next;
    reg  [7:0]   chain_start;
    reg          pair_seen;
    reg  [5:0]   step;
    reg  [1:0]   quarter;
    reg  [5:0]   emit_index;

    // The decorrelation counts samples in read_next and cycles in step
    wire [2:0]   decor_step = step[2:0];

    // Read tags: pair valid, first pair, tail of a walk step, last read of a step
    reg  [3:0]   read_tag;
    reg  [3:0]   tag1;
    reg  [3:0]   tag2;
    reg  [3:0]   tag3;
    reg  [3:1]   event_stage;

    // Sum kinds of the pass, taken at its set-up
    reg  [3:0]   kind_a;
    reg  [3:0]   kind_b;

    // The mode input is held for the whole run
    wire [22:0]  fields_a = kind_fields(mode, kind_a, lag);
    wire [22:0]  fields_b = kind_fields(mode, kind_b, lag);
    wire [1:0]   x_channel_a = fields_a[22:21];
    wire [1:0]   y_channel_a = fields_a[20:19];
    wire         swap_a      = fields_a[18];
    wire [1:0]   y_channel_b = fields_b[20:19];
    wire         swap_b      = fields_b[18];
    wire [5:0]   length_a    = fields_a[5:0];
    wire [5:0]   length_b    = fields_b[5:0];
    wire [5:0]   walk_steps  = ((length_a > length_b) ? length_a : length_b) - 6'd1;

    wire         lag_zero    = (lag == 6'd0);
    wire [8:0]   first_read  = mode ? 9'(T - 1) - {3'd0, lag} : 9'd0;
    wire [8:0]   stride_next = read_next + (lag_zero ? 9'd1 : {3'd0, lag});
    wire         chain_head  = ~lag_zero & (read_next[7:0] == chain_start);
    wire         sweep_last  = lag_zero ? (read_next[7:0] == 8'd255)
                                        : (stride_next[8] & (chain_start == 8'(T - 2)));
    wire         last_pass   = mode ? ((lag == 6'(T - 1)) && (pass == 3'd1)) : (pass == 3'd2);
    wire [2:0]   last_pass_index = !mode ? 3'd2 : lag_zero ? 3'd4 : (lag < 6'd8) ? 3'd5 : 3'd1;
    wire [7:0]   walk_head   = 8'(T - 2) - {2'd0, step};
    wire [7:0]   walk_tail   = 8'd255 - {2'd0, step};
    wire [7:0]   walk_base   = quarter[1] ? walk_tail : walk_head;
    wire [7:0]   walk_read   = quarter[0] ? walk_base : walk_base - {2'd0, lag};
    wire         pipe_busy   = tag1[0] | tag2[0] | tag3[0] | (|event_stage);

    // Capture memory requests of this cycle
    wire         decor_read  = (state == S_DECOR) && (decor_step == 3'd0);
    wire         decor_write = (state == S_DECOR) && (decor_step == 3'd7);
    wire         sweep_read  = (state == S_SWEEP);
    wire         walk_read_go = (state == S_WALK);

    always @(*) begin
        read_tag = 4'd0;
        if (sweep_read) begin
            read_tag[3] = ~chain_head;
            read_tag[2] = ~chain_head & ~pair_seen;
            read_tag[0] = sweep_last;
        end else if (walk_read_go) begin
            read_tag[3] = quarter[0];
            read_tag[1] = quarter[1];
            read_tag[0] = (quarter == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            state <= S_IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                S_IDLE: begin
                    lag <= 6'd0;
                    pass <= 3'd0;
                    read_next <= 9'd0;
                    step <= 6'd0;
                    state <= mode ? S_DECOR : S_SETUP;
                end

                // One sample each eight cycles: read, three products, write
                S_DECOR: begin
                    step <= {3'd0, decor_step + 3'd1};
                    if (decor_step == 3'd7) begin
                        read_next <= read_next + 9'd1;
                        if (read_next == 9'd255) begin
                            state <= S_SETUP;
                        end
                    end
                end

                S_SETUP: begin
                    kind_a <= lane_a_kind(mode, lag, pass);
                    kind_b <= lane_b_kind(mode, lag, pass);
                    read_next <= first_read;
                    chain_start <= first_read[7:0];
                    pair_seen <= 1'b0;
                    step <= 6'd0;
                    quarter <= 2'd0;
                    state <= S_SWEEP;
                end

                // Stride chains over the window, one read per cycle
                S_SWEEP: begin
                    pair_seen <= pair_seen | ~chain_head;
                    if (sweep_last) begin
                        state <= (walk_steps == 6'd0) ? S_DRAIN : S_WALK;
                    end else if (!lag_zero && stride_next[8]) begin
                        chain_start <= chain_start + 8'd1;
                        read_next <= {1'b0, chain_start + 8'd1};
                    end else begin
                        read_next <= stride_next;
                    end
                end

                // Head pair added, tail pair taken off, four reads a step
                S_WALK: begin
                    quarter <= quarter + 2'd1;
                    if (quarter == 2'd3) begin
                        step <= step + 6'd1;
                        if (step == walk_steps - 6'd1) begin
                            state <= S_DRAIN;
                        end
                    end
                end

                // Next pass once the last entry is written
                S_DRAIN: begin
                    if (!pipe_busy) begin
                        if (last_pass) begin
                            done <= 1'b1;
                            state <= S_HOLD;
                        end else begin
                            if (mode && pass == last_pass_index) begin
                                lag <= lag + 6'd1;
                                pass <= 3'd0;
                            end else begin
                                pass <= pass + 3'd1;
                            end
                            state <= S_SETUP;
                        end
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
            tag1 <= 4'd0;
            tag2 <= 4'd0;
            tag3 <= 4'd0;
        end else begin
            capture_ce <= decor_read | decor_write | sweep_read | walk_read_go;
            capture_we <= decor_write;
            tag1 <= read_tag;
            tag2 <= tag1;
            tag3 <= tag2;
        end
        if (walk_read_go) begin
            capture_addr <= walk_read;
        end else begin
            capture_addr <= read_next[7:0];
        end
    end

    // -----------------------------------------------------------------------
    // Operands
    // -----------------------------------------------------------------------
    // The read word stays in the wrapper's register until the next access,
    // so the decorrelation takes its three products and its write word from
    // one read. A write shows the old word two cycles later, so the next
    // read follows the write.

    function automatic [23:0] channel12(input [127:0] word, input [1:0] which);
        begin
            case (which)
                CH_3: channel12 = word[75:52];
                CH_5: channel12 = word[51:28];
                default: channel12 = word[99:76];
            endcase
        end
    endfunction

    function automatic [31:0] widen(input [23:0] value);
        begin
            widen = {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
        end
    endfunction

    wire        decor_run  = (state == S_DECOR);
    wire        decor_op   = decor_run && (decor_step >= 3'd3) && (decor_step <= 3'd5);
    wire        direct     = decor_run | lag_zero;
    wire [1:0]  x_select   = decor_run ? ((decor_step == 3'd4) ? CH_3 : CH_1) : x_channel_a;
    wire [23:0] x_live     = channel12(capture_rdata, x_select);
    wire [23:0] y_live_b   = channel12(capture_rdata, y_channel_b);
    wire        take_x     = decor_op | tag3[3];

    // X t as conj(X) (t_i + j t_r): its parts are Im(X t) and Re(X t).
    // The phi5 sum t31 psi1 + t32 psi3 comes first, then t21 psi1 for phi3.
    wire [31:0] t_crossed  = (decor_step == 3'd3) ? {t31[15:0], t31[31:16]}
                           : (decor_step == 3'd4) ? {t32[15:0], t32[31:16]} : {t21[15:0], t21[31:16]};
    wire [31:0] y_live_a   = decor_run ? t_crossed
                           : (y_channel_a == CH_Y) ? {{2{capture_rdata[27]}}, capture_rdata[27:14],
                                                      {2{capture_rdata[13]}}, capture_rdata[13:0]}
                           : (y_channel_a == CH_5) ? widen(capture_rdata[51:28]) : widen(capture_rdata[75:52]);

    reg  [23:0] older;
    reg  [23:0] x_both;
    reg  [31:0] y_a;
    reg  [23:0] y_b;
    reg         op_first;
    reg         op_negate;

    always @(posedge clk) begin
        older <= x_live;
        x_both <= take_x ? (direct ? x_live : older) : 24'd0;
        y_a <= y_live_a;
        y_b <= y_live_b;
        op_first <= decor_run ? (decor_step == 3'd3 || decor_step == 3'd5) : tag3[2];
        op_negate <= ~decor_run & tag3[1];
    end

    // -----------------------------------------------------------------------
    // Products conj(X) Y
    // -----------------------------------------------------------------------

    wire signed [11:0] xa_re = x_both[23:12];
    wire signed [11:0] xa_im = x_both[11:0];
    wire signed [15:0] ya_re = y_a[31:16];
    wire signed [15:0] ya_im = y_a[15:0];
    wire signed [11:0] xb_re = x_both[23:12];
    wire signed [11:0] xb_im = x_both[11:0];
    wire signed [11:0] yb_re = y_b[23:12];
    wire signed [11:0] yb_im = y_b[11:0];

    reg  signed [28:0] product_a_re;
    reg  signed [28:0] product_a_im;
    reg  signed [24:0] product_b_re;
    reg  signed [24:0] product_b_im;
    reg                product_first;
    reg                product_negate;

    always @(posedge clk) begin
        product_a_re <= 29'(xa_re * ya_re) + 29'(xa_im * ya_im);
        product_a_im <= 29'(xa_re * ya_im) - 29'(xa_im * ya_re);
        product_b_re <= 25'(xb_re * yb_re) + 25'(xb_im * yb_im);
        product_b_im <= 25'(xb_re * yb_im) - 25'(xb_im * yb_re);
        product_first <= op_first;
        product_negate <= op_negate;
    end

    // -----------------------------------------------------------------------
    // Accumulators
    // -----------------------------------------------------------------------
    // Lane A holds at most 234 terms of 2^25 (a window sum and a walk step's
    // head), so 34 bits. Lane B's terms are at most 2^23, but the 256 terms
    // of a covariance sum reach 2^31, so 33 bits.

    reg  signed [33:0] acc_a_re;
    reg  signed [33:0] acc_a_im;
    reg  signed [32:0] acc_b_re;
    reg  signed [32:0] acc_b_im;

    // Each sum starts at half of its rounding step 2^s (s = 2 for the
    // entries, 13 for the decorrelation). Then rhte(v, s) is the held value
    // shifted right by s, with its last bit cleared where the bits shifted
    // out are all zero: that is the tie, where it turns q + 1 into the even
    // one of q and q + 1. No rounding needs a carry chain.
    wire [33:0] bias_a      = decor_run ? 34'd4096 : 34'd2;
    wire [33:0] base_a_re   = product_first ? bias_a : acc_a_re;
    wire [33:0] base_a_im   = product_first ? bias_a : acc_a_im;
    wire [32:0] base_b_re   = product_first ? 33'd2 : acc_b_re;
    wire [32:0] base_b_im   = product_first ? 33'd2 : acc_b_im;
    wire        negate_a_im = product_negate ^ (swap_a & ~decor_run);
    wire        negate_b_im = product_negate ^ swap_b;

    // Subtraction as the inverted term plus one
    wire [33:0] term_a_re   = 34'(product_a_re) ^ {34{product_negate}};
    wire [33:0] term_a_im   = 34'(product_a_im) ^ {34{negate_a_im}};
    wire [32:0] term_b_re   = 33'(product_b_re) ^ {33{product_negate}};
    wire [32:0] term_b_im   = 33'(product_b_im) ^ {33{negate_b_im}};

    always @(posedge clk) begin
        acc_a_re <= base_a_re + term_a_re + 34'(product_negate);
        acc_a_im <= base_a_im + term_a_im + 34'(negate_a_im);
        acc_b_re <= base_b_re + term_b_re + 33'(product_negate);
        acc_b_im <= base_b_im + term_b_im + 33'(negate_b_im);
    end

    // -----------------------------------------------------------------------
    // Decorrelated words
    // -----------------------------------------------------------------------

    // A rounded value beyond 13 bits saturates the sum whatever the base,
    // so it is clamped to 13 bits before the add
    function automatic [11:0] round_sat12(input signed [11:0] base, input [29:0] biased);
        reg signed [16:0] rounded;
        reg signed [12:0] clamped;
        reg signed [13:0] total;
        begin
            rounded = {biased[29:14], biased[13] & (|biased[12:0])};
            if (rounded > 17'sd4095) begin
                clamped = 13'h0fff;
            end else if (rounded < -17'sd4096) begin
                clamped = 13'h1000;
            end else begin
                clamped = rounded[12:0];
            end
            total = 14'(base) + 14'(clamped);
            if (total > 14'sd2047) begin
                round_sat12 = 12'h7ff;
            end else if (total < -14'sd2048) begin
                round_sat12 = 12'h800;
            end else begin
                round_sat12 = total[11:0];
            end
        end
    endfunction

    // phi5 is formed one cycle before phi3, on the same rounding, and kept
    // for that cycle. Its turn is registered to keep the state decode off
    // the capture write path.
    reg         phi5_turn;
    reg  [23:0] phi5_word;

    always @(posedge clk) begin
        phi5_turn <= decor_run && (decor_step == 3'd6);
    end

    wire [23:0] decor_base = phi5_turn ? capture_rdata[51:28] : capture_rdata[75:52];
    wire [23:0] decor_word = {round_sat12(decor_base[23:12], acc_a_im[29:0]),
                              round_sat12(decor_base[11:0], acc_a_re[29:0])};

    always @(posedge clk) begin
        phi5_word <= decor_word;
    end

    assign capture_wdata = {28'd0, capture_rdata[99:76], decor_word, phi5_word, capture_rdata[27:0]};

    // -----------------------------------------------------------------------
    // Entry writes
    // -----------------------------------------------------------------------
    // The last read of a step is presented at cycle R. Both sums are final
    // from R + 5 to R + 6, so the words are read at R + 3 (lane A) and R + 4
    // (lane B) and written back at R + 5 and R + 6 with the entry merged in.
    // Steps are four cycles apart, so the writes of one step end before the
    // reads of the next. No two sums of a pass share a row.

    // A window sum has at most 233 terms of 2^25, so its rounded value fits
    // in 32 bits and the saturation of the entries never acts
    function automatic [31:0] round_entry(input [33:0] biased);
        begin
            round_entry = {biased[33:3], biased[2] & (biased[1] | biased[0])};
        end
    endfunction

    wire        lane_b_turn  = event_stage[1] | event_stage[3];
    wire [5:0]  entry_row    = (lane_b_turn ? fields_b[17:12] : fields_a[17:12]) + emit_index;
    wire [5:0]  entry_col    = (lane_b_turn ? fields_b[11:6] : fields_a[11:6]) + emit_index;
    wire        entry_used   = emit_index < (lane_b_turn ? length_b : length_a);
    wire [9:0]  entry_word   = row_word(entry_row) + {5'd0, entry_col[5:1]};
    wire        event_any    = tag3[0] | (|event_stage);

    reg         ram_ce_int;
    reg         ram_we_int;
    reg  [9:0]  ram_word_int;
    reg         write_lane_b;
    reg         write_half;

    always @(posedge clk) begin
        if (clear) begin
            event_stage <= 3'd0;
            ram_ce_int <= 1'b0;
            ram_we_int <= 1'b0;
        end else begin
            event_stage <= {event_stage[2:1], tag3[0]};
            ram_ce_int <= event_any & entry_used;
            ram_we_int <= (event_stage[2] | event_stage[3]) & entry_used;
        end
        ram_word_int <= entry_word;
        write_lane_b <= event_stage[3];
        write_half <= entry_col[0];
        if (state == S_SETUP) begin
            emit_index <= 6'd0;
        end else if (event_stage[3]) begin
            emit_index <= emit_index + 6'd1;
        end
    end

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

    wire [127:0] ram_read = (rdata_select_d2 == 2'd2) ? ram_rdata[383:256]
                          : (rdata_select_d2 == 2'd1) ? ram_rdata[255:128] : ram_rdata[127:0];

    wire [33:0]  entry_sum   = write_lane_b ? {acc_b_re[32], acc_b_re} : acc_a_re;
    wire [33:0]  entry_sum_i = write_lane_b ? {acc_b_im[32], acc_b_im} : acc_a_im;
    wire [63:0]  entry       = {round_entry(entry_sum), round_entry(entry_sum_i)};
    wire [127:0] entry_merge = write_half ? {entry, ram_read[63:0]} : {ram_read[127:64], entry};

    wire         own_port    = start;
    wire [1:0]   port_select = own_port ? ram_word_int[9:8] : solver_ram_select;
    wire         port_ce     = own_port ? ram_ce_int : solver_ram_ce;
    wire         port_we     = own_port ? ram_we_int : solver_ram_we;
    wire [7:0]   port_addr   = own_port ? ram_word_int[7:0] : solver_ram_addr;
    wire [127:0] port_wdata  = own_port ? entry_merge : solver_ram_wdata;

    assign ram_ce    = {port_ce & (port_select == 2'd2), port_ce & (port_select == 2'd1),
                        port_ce & (port_select == 2'd0)};
    assign ram_we    = {3{port_we}};
    assign ram_addr  = {3{port_addr}};
    assign ram_wdata = {3{port_wdata}};

    sram_256x128 u_gram_ram [2:0] (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    always @(posedge clk) begin
        rdata_select_d1 <= port_select;
        rdata_select_d2 <= rdata_select_d1;
    end

    assign solver_ram_rdata = ram_read;

endmodule
