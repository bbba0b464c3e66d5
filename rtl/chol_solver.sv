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
    output reg [127:0] ram_wdata,
    input      [127:0] ram_rdata,

    // New transform
    output reg [31:0]  new_t21,
    output reg [31:0]  new_t31,
    output reg [31:0]  new_t32,

    // Coefficient write to the idle page
    output reg         cw_valid,
    output reg [1:0]   cw_lane,
    output reg [4:0]   cw_addr,
    output reg [45:0]  cw_data,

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

    localparam integer N          = LINEAR_TAPS + 16;
    localparam integer TAPS       = LINEAR_TAPS;
    localparam integer ZBASE      = ((N + 1) * (N + 1)) / 4;
    localparam integer MIN_PERIOD = 8;

    // Post kinds
    localparam [2:0] KIND_DIAG = 3'd0;
    localparam [2:0] KIND_L    = 3'd1;
    localparam [2:0] KIND_Z    = 3'd2;
    localparam [2:0] KIND_W    = 3'd3;
    localparam [2:0] KIND_RAW  = 3'd4;

    // Product forms
    localparam [1:0] OP_XCY = 2'd0;
    localparam [1:0] OP_XY  = 2'd1;
    localparam [1:0] OP_CXY = 2'd2;

    // Controller states
    localparam [4:0] S_IDLE      = 5'd0;
    localparam [4:0] S_DIAG      = 5'd1;
    localparam [4:0] S_DIAG_WAIT = 5'd2;
    localparam [4:0] S_ROWS      = 5'd3;
    localparam [4:0] S_COL_END   = 5'd4;
    localparam [4:0] S_FWD       = 5'd5;
    localparam [4:0] S_FWD_WAIT  = 5'd6;
    localparam [4:0] S_BWD       = 5'd7;
    localparam [4:0] S_BWD_WAIT  = 5'd8;
    localparam [4:0] S_T21       = 5'd9;
    localparam [4:0] S_T21_WAIT  = 5'd10;
    localparam [4:0] S_T32       = 5'd11;
    localparam [4:0] S_T32_WAIT  = 5'd12;
    localparam [4:0] S_T31A      = 5'd13;
    localparam [4:0] S_T31A_WAIT = 5'd14;
    localparam [4:0] S_T31B_WAIT = 5'd15;
    localparam [4:0] S_FINISH    = 5'd16;
    localparam [4:0] S_HOLD      = 5'd17;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    // Run control: start is a level, its rising edge starts a run and a low
    // level returns every control flop to idle
    reg          start_seen;
    wire         run_begin = start & ~start_seen;
    wire         clear     = rst | ~start;

    // Controller
    reg  [4:0]   state;
    reg          run_mode;
    reg  [5:0]   size;
    reg  [30:0]  load_value;
    reg  [5:0]   col;
    reg  [9:0]   col_word;
    reg  [5:0]   row;
    reg  [9:0]   row_word;
    reg  [2:0]   post_kind;
    reg          raw_unit;
    reg  [31:0]  col_r;
    reg  [4:0]   col_k;
    reg  [31:0]  raw_re;
    reg  [31:0]  raw_im;

    // Stream engine
    reg          st_busy;
    reg          st_column;
    reg          st_phase;
    reg          st_header;
    reg          st_issued;
    reg  [5:0]   st_q;
    reg  [5:0]   st_qlast;
    reg  [5:0]   st_kcount;
    reg  [9:0]   st_xaddr;
    reg  [9:0]   st_yaddr;
    reg  [4:0]   st_offset;
    reg          st_rk_x;
    reg          st_base_y;
    reg          st_half;
    reg  [5:0]   st_k;
    reg  [5:0]   st_kfirst;
    reg  [9:0]   st_kword;
    reg  [3:0]   st_slot;
    reg  [1:0]   st_op;

    // Memory request and read tags
    reg  [9:0]   request_word;
    reg          tag1_valid;
    reg          tag2_valid;
    reg          tag3_valid;
    reg  [12:0]  tag1;
    reg  [12:0]  tag2;
    reg  [12:0]  tag3;
    reg  [9:0]   tag1_word;
    reg  [9:0]   tag2_word;
    reg  [9:0]   tag3_word;

    // Read return
    reg  [127:0] x_word;
    reg  [127:0] y_word;
    reg  [63:0]  base_entry;
    reg  [127:0] save_word;
    reg  [9:0]   save_addr;
    reg          save_half;
    reg  [31:0]  entry_r;
    reg  [4:0]   entry_k;
    reg          fire1_pending;
    reg          fire1_last;
    reg  [1:0]   fire1_op;
    reg          direct_valid;
    reg  [63:0]  direct_x;
    reg  [63:0]  direct_y;

    // MAC stages
    reg          m0_valid;
    reg          m0_last;
    reg  [31:0]  m0_a;
    reg  [31:0]  m0_b;
    reg  [31:0]  m0_c;
    reg  signed [33:0] m0_f1 [0:1];
    reg  signed [33:0] m0_f2 [0:1];
    reg  signed [33:0] m0_f3 [0:1];
    reg  signed [40:0] k1_piece [0:3];
    reg  signed [40:0] k2_piece [0:3];
    reg  signed [40:0] k3_piece [0:3];
    reg          m1_valid;
    reg          m1_last;
    reg  signed [65:0] m2_re;
    reg  signed [65:0] m2_im;
    reg          m2_valid;
    reg          m2_last;
    reg  signed [71:0] acc_re;
    reg  signed [71:0] acc_im;
    reg          m3_last;

    // Post unit
    reg          root_start;
    reg          root_busy;
    reg          root_write;
    reg  [60:0]  root_value;
    reg          pivot_bad;
    reg          drop_now;
    reg          drop_wait;
    reg  [1:0]   order_drop;
    reg          mul_busy;
    reg  [2:0]   mul_count;
    reg  signed [71:0] mul_a_re;
    reg  signed [71:0] mul_a_im;
    reg  [31:0]  mul_r;
    reg  [5:0]   mul_s;
    reg          mul_narrow;
    reg  [2:0]   mul_kind;
    reg  [127:0] mul_save;
    reg  [9:0]   mul_addr;
    reg          mul_half;
    reg  [5:0]   mul_index;
    reg          select_valid;
    reg  signed [40:0] select_a;
    reg  [16:0]  select_r;
    reg          select_first;
    reg          select_end;
    reg          select_part;
    reg  signed [50:0] piece_low;
    reg  signed [49:0] piece_high;
    reg          piece_valid;
    reg          piece_first;
    reg          piece_end;
    reg          piece_part;
    reg  signed [103:0] product;
    reg          product_ready;
    reg          product_part;
    reg          round_valid;
    reg          round_part;
    reg          round_sign;
    reg  [31:0]  round_shifted;
    reg          round_half;
    reg          round_sticky;
    reg          round_overflow;
    reg  [5:0]   out_s;
    reg          out_narrow;
    reg  [2:0]   out_kind;
    reg  [127:0] out_save;
    reg  [9:0]   out_addr;
    reg          out_half;
    reg  [5:0]   out_index;
    reg  [31:0]  out_re;
    reg  [31:0]  out_im;
    reg          out_write;
    reg          out_raw_done;

    // -----------------------------------------------------------------------
    // Stream descriptor from the controller
    // -----------------------------------------------------------------------

    reg          launch;
    reg          launch_column;
    reg  [5:0]   launch_kcount;
    reg  [9:0]   launch_xaddr;
    reg  [9:0]   launch_yaddr;
    reg          launch_rk_x;
    reg          launch_base_y;
    reg          launch_half;
    reg  [5:0]   launch_k;
    reg  [9:0]   launch_kword;
    reg  [1:0]   launch_op;

    wire         write_request = out_write | root_write;
    wire         slot_free     = ~write_request;
    wire         issue         = st_busy & ~st_issued & slot_free;
    wire         last_word     = (st_q == st_qlast);

    // In the back substitution w_k of an odd k after the first shares the
    // word of w_(k-1), which is still held, so only L_ki is read
    wire         reuse_y       = st_column & ~st_header & ~st_phase & st_k[0] & (st_k != st_kfirst);
    wire [6:0]   pair_index    = {st_q, 1'b0};

    // Tag of the read issued this cycle
    reg          tag_is_y;
    reg          tag_fire0;
    reg          tag_fire1;
    reg          tag_xh;
    reg          tag_yh;
    reg          tag_last;
    reg          tag_base;
    reg          tag_rk;
    reg          tag_save;
    reg  [9:0]   tag_word;

    always @(*) begin
        tag_is_y  = st_phase;
        tag_fire0 = 1'b0;
        tag_fire1 = 1'b0;
        tag_xh    = 1'b0;
        tag_yh    = 1'b0;
        tag_last  = 1'b0;
        tag_base  = 1'b0;
        tag_rk    = 1'b0;
        tag_save  = 1'b0;
        tag_word  = st_phase ? st_yaddr : st_xaddr;
        if (!st_column) begin
            if (!st_phase) begin
                tag_rk   = st_rk_x & last_word;
                tag_base = ~st_base_y & last_word;
                tag_save = ~st_base_y & last_word;
            end else begin
                tag_fire0 = (pair_index < {1'b0, st_kcount});
                tag_fire1 = ((pair_index + 7'd1) < {1'b0, st_kcount});
                tag_last  = last_word;
                tag_base  = st_base_y & last_word;
                tag_save  = st_base_y & last_word;
            end
        end else if (st_header) begin
            if (!st_phase) begin
                tag_rk = 1'b1;
            end else begin
                tag_base = 1'b1;
                tag_save = 1'b1;
                tag_last = (st_k == size);
                tag_word = st_yaddr + {5'd0, st_offset};
            end
        end else begin
            if (!st_phase) begin
                tag_word = st_kword + {5'd0, st_offset};
                if (reuse_y) begin
                    tag_fire0 = 1'b1;
                    tag_xh    = st_half;
                    tag_yh    = 1'b1;
                    tag_last  = (st_k == size - 6'd1);
                end
            end else begin
                tag_fire0 = 1'b1;
                tag_xh    = st_half;
                tag_yh    = st_k[0];
                tag_last  = (st_k == size - 6'd1);
                tag_word  = st_yaddr + {5'd0, st_k[5:1]};
            end
        end
    end

    // The stream ends in its slot max(reads, MIN_PERIOD) - 1; a write from
    // the post unit takes the port and does not count as a slot
    wire st_final_issue = st_column ? (tag_last & (st_phase | reuse_y)) : (st_phase & last_word);
    wire st_end = st_busy & slot_free & (st_issued | (issue & st_final_issue))
                & (st_slot >= MIN_PERIOD - 1);

    always @(posedge clk) begin
        if (clear) begin
            st_busy <= 1'b0;
            st_issued <= 1'b0;
            st_slot <= 4'd0;
            st_phase <= 1'b0;
        end else if (launch) begin
            st_busy <= 1'b1;
            st_issued <= 1'b0;
            st_slot <= 4'd0;
            st_phase <= 1'b0;
        end else if (st_busy) begin
            if (st_end) begin
                st_busy <= 1'b0;
            end
            if (slot_free && st_slot != 4'd15) begin
                st_slot <= st_slot + 4'd1;
            end
            if (issue) begin
                st_phase <= reuse_y ? 1'b0 : ~st_phase;
                if (st_final_issue) begin
                    st_issued <= 1'b1;
                end
            end
        end

        if (launch) begin
            st_column <= launch_column;
            st_header <= 1'b1;
            st_q <= 6'd0;
            st_qlast <= {1'b0, launch_kcount[5:1]};
            st_kcount <= launch_kcount;
            st_offset <= launch_kcount[5:1];
            st_xaddr <= launch_xaddr;
            st_yaddr <= launch_yaddr;
            st_rk_x <= launch_rk_x;
            st_base_y <= launch_base_y;
            st_half <= launch_half;
            st_k <= launch_k;
            st_kfirst <= launch_k;
            st_kword <= launch_kword;
            st_op <= launch_op;
        end else if (issue && reuse_y) begin
            st_k <= st_k + 6'd1;
            st_kword <= st_kword + {5'd0, st_k[5:1]} + 10'd1;
        end else if (issue && st_phase) begin
            if (!st_column) begin
                st_q <= st_q + 6'd1;
                st_xaddr <= st_xaddr + 10'd1;
                st_yaddr <= st_yaddr + 10'd1;
            end else if (st_header) begin
                st_header <= 1'b0;
            end else begin
                st_k <= st_k + 6'd1;
                st_kword <= st_kword + {5'd0, st_k[5:1]} + 10'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Memory request and read tags
    // -----------------------------------------------------------------------

    wire [9:0]   write_word = out_addr;
    wire [127:0] write_data = out_half ? {out_re, out_im, out_save[63:0]}
                                       : {out_save[127:64], out_re, out_im};

    always @(posedge clk) begin
        if (clear) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
        end else begin
            ram_ce <= write_request | issue;
            ram_we <= write_request;
            tag1_valid <= issue;
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
        end
        request_word <= write_request ? write_word : tag_word;
        ram_wdata <= write_data;
        tag1 <= {st_op, tag_is_y, tag_fire0, tag_fire1, tag_xh, tag_yh, tag_last,
                 tag_base, tag_rk, tag_save, st_half, 1'b0};
        tag1_word <= tag_word;
        tag2 <= tag1;
        tag2_word <= tag1_word;
        tag3 <= tag2;
        tag3_word <= tag2_word;
    end

    assign ram_select = request_word[9:8];
    assign ram_addr   = request_word[7:0];

    wire [1:0] rt_op    = tag3[12:11];
    wire       rt_is_y  = tag3[10];
    wire       rt_fire0 = tag3[9];
    wire       rt_fire1 = tag3[8];
    wire       rt_xh    = tag3[7];
    wire       rt_yh    = tag3[6];
    wire       rt_last  = tag3[5];
    wire       rt_base  = tag3[4];
    wire       rt_rk    = tag3[3];
    wire       rt_save  = tag3[2];
    wire       rt_half  = tag3[1];

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------

    wire [63:0] data_half = rt_half ? ram_rdata[127:64] : ram_rdata[63:0];
    wire [63:0] x_fire0   = rt_xh ? x_word[127:64] : x_word[63:0];
    wire [63:0] y_fire0   = rt_yh ? ram_rdata[127:64] : ram_rdata[63:0];

    // Operands of the next product, with their form and sign
    reg  [63:0] pick_x;
    reg  [63:0] pick_y;
    reg  [1:0]  pick_op;

    always @(*) begin
        if (direct_valid) begin
            pick_op = OP_XY;
            pick_x = direct_x;
            pick_y = direct_y;
        end else if (fire1_pending) begin
            pick_op = fire1_op;
            pick_x = x_word[127:64];
            pick_y = y_word[127:64];
        end else if (rt_is_y) begin
            pick_op = rt_op;
            pick_x = x_fire0;
            pick_y = y_fire0;
        end else begin
            pick_op = rt_op;
            pick_x = rt_xh ? ram_rdata[127:64] : ram_rdata[63:0];
            pick_y = rt_yh ? y_word[127:64] : y_word[63:0];
        end
    end

    // Every product but the direct one is subtracted from the base
    wire        negate_a = ~direct_valid;
    wire        negate_b = negate_a ^ (pick_op == OP_CXY);
    wire        conj_y   = (pick_op == OP_XCY);
    wire        negate_c = ~negate_a;
    wire        negate_ad = negate_a ^ conj_y;
    wire        negate_bd = negate_b ^ conj_y;
    wire [33:0] pick_xr  = {{2{pick_x[63]}}, pick_x[63:32]};
    wire [33:0] pick_xi  = {{2{pick_x[31]}}, pick_x[31:0]};
    wire [33:0] pick_yr  = {{2{pick_y[63]}}, pick_y[63:32]};
    wire [33:0] pick_yi  = {{2{pick_y[31]}}, pick_y[31:0]};

    integer copy;

    always @(posedge clk) begin
        if (clear) begin
            fire1_pending <= 1'b0;
            m0_valid <= 1'b0;
            m0_last <= 1'b0;
        end else begin
            fire1_pending <= 1'b0;
            m0_valid <= 1'b0;
            m0_last <= 1'b0;
            if (direct_valid) begin
                m0_valid <= 1'b1;
                m0_last <= 1'b1;
            end else if (fire1_pending) begin
                m0_valid <= 1'b1;
                m0_last <= fire1_last;
            end else if (tag3_valid && rt_is_y) begin
                m0_valid <= rt_fire0;
                m0_last <= rt_last & ~rt_fire1;
                fire1_pending <= rt_fire1;
            end else if (tag3_valid && rt_fire0) begin
                m0_valid <= 1'b1;
                m0_last <= rt_last;
            end
        end

        m0_a <= pick_x[63:32];
        m0_b <= pick_x[31:0];
        m0_c <= pick_y[63:32];
        for (copy = 0; copy < 2; copy = copy + 1) begin
            m0_f1[copy] <= (pick_xr ^ {34{negate_a}}) + (pick_xi ^ {34{negate_b}})
                         + {33'd0, negate_a} + {33'd0, negate_b};
            m0_f2[copy] <= (pick_yi ^ {34{negate_ad}}) + (pick_yr ^ {34{negate_c}})
                         + {33'd0, negate_ad} + {33'd0, negate_c};
            m0_f3[copy] <= (pick_yr ^ {34{negate_b}}) + (pick_yi ^ {34{negate_bd}})
                         + {33'd0, negate_b} + {33'd0, negate_bd};
        end
        fire1_last <= rt_last;
        fire1_op <= rt_op;

        if (tag3_valid) begin
            if (rt_is_y) begin
                y_word <= ram_rdata;
            end else begin
                x_word <= ram_rdata;
            end
            if (rt_base) begin
                base_entry <= data_half;
            end
            if (rt_rk) begin
                entry_r <= data_half[63:32];
                entry_k <= data_half[4:0];
            end
            if (rt_save) begin
                save_word <= ram_rdata;
                save_addr <= tag3_word;
                save_half <= rt_half;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Complex MAC
    // -----------------------------------------------------------------------
    // The sums are exact in 72 bits: |g 2^30| < 2^61, and one part of one
    // product L_ik conj(L_jk) is below 2 * 2^62 = 2^63, so the base and 51
    // terms stay below 51 * 2^63 + 2^61 < 2^69. The forward substitution has
    // the same bound, the back substitution z 2^20 plus terms below 2^54.

    // The product is formed with three multipliers: for x' = sa a + j sb b
    // and y' = c + j sd d, where the signs give the form and the subtraction,
    //     k1 = c (sa a + sb b)
    //     k2 = a sa (sd d - c)
    //     k3 = b sb (c + sd d)
    // and x' y' = (k1 - k3) + j (k1 + k2). The sums in brackets are formed
    // as the operands are registered. The second factors stay below 2^32 in
    // magnitude, so 34 bits hold them.

    // Stage 1: twelve pieces, each sum times one byte of a, b or c, the top
    // byte signed. A piece is below 2^32 * 255 < 2^40 in magnitude. Each sum
    // is held twice, one copy for the two low bytes and one for the two high
    // ones, to halve the load on its register.
    function automatic signed [8:0] factor_byte(input [31:0] word, input integer index);
        begin
            factor_byte = (index == 3) ? {word[31], word[31:24]} : {1'b0, word[8*index +: 8]};
        end
    endfunction

    wire signed [42:0] k1_product [0:3];
    wire signed [42:0] k2_product [0:3];
    wire signed [42:0] k3_product [0:3];

    genvar byte_index;

    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : pieces
            assign k1_product[byte_index] = m0_f1[byte_index/2] * factor_byte(m0_c, byte_index);
            assign k2_product[byte_index] = m0_f2[byte_index/2] * factor_byte(m0_a, byte_index);
            assign k3_product[byte_index] = m0_f3[byte_index/2] * factor_byte(m0_b, byte_index);
        end
    endgenerate

    integer piece_index;

    always @(posedge clk) begin
        if (clear) begin
            m1_valid <= 1'b0;
            m1_last <= 1'b0;
        end else begin
            m1_valid <= m0_valid;
            m1_last <= m0_last;
        end
        for (piece_index = 0; piece_index < 4; piece_index = piece_index + 1) begin
            k1_piece[piece_index] <= k1_product[piece_index][40:0];
            k2_piece[piece_index] <= k2_product[piece_index][40:0];
            k3_piece[piece_index] <= k3_product[piece_index][40:0];
        end
    end

    // Stage 2: the three products joined into the complex form
    function automatic signed [65:0] join_pieces(input signed [40:0] byte0,
                                                 input signed [40:0] byte1,
                                                 input signed [40:0] byte2,
                                                 input signed [40:0] byte3);
        begin
            join_pieces = 66'(byte0) + (66'(byte1) <<< 8) + (66'(byte2) <<< 16) + (66'(byte3) <<< 24);
        end
    endfunction

    wire signed [65:0] k1 = join_pieces(k1_piece[0], k1_piece[1], k1_piece[2], k1_piece[3]);
    wire signed [65:0] k2 = join_pieces(k2_piece[0], k2_piece[1], k2_piece[2], k2_piece[3]);
    wire signed [65:0] k3 = join_pieces(k3_piece[0], k3_piece[1], k3_piece[2], k3_piece[3]);

    always @(posedge clk) begin
        if (clear) begin
            m2_valid <= 1'b0;
            m2_last <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
            m2_last <= m1_last;
        end
        m2_re <= k1 - k3;
        m2_im <= k1 + k2;
    end

    // Stage 3: accumulate; the sum is handed over in the cycle after its
    // last term, and the next sum starts in that cycle
    wire signed [71:0] acc_base_re = m3_last ? 72'sd0 : acc_re;
    wire signed [71:0] acc_base_im = m3_last ? 72'sd0 : acc_im;
    wire signed [71:0] term_re     = m2_valid ? 72'(m2_re) : 72'sd0;
    wire signed [71:0] term_im     = m2_valid ? 72'(m2_im) : 72'sd0;

    always @(posedge clk) begin
        if (clear) begin
            acc_re <= 72'sd0;
            acc_im <= 72'sd0;
            m3_last <= 1'b0;
        end else begin
            m3_last <= m2_last;
            acc_re <= acc_base_re + term_re;
            acc_im <= acc_base_im + term_im;
        end
    end

    // -----------------------------------------------------------------------
    // Post unit
    // -----------------------------------------------------------------------

    // Base entry, scaled, with the diagonal load on the NxN pivots
    wire signed [31:0] base_re  = base_entry[63:32];
    wire signed [31:0] base_im  = base_entry[31:0];
    wire signed [32:0] loaded   = 33'(base_re) + $signed({2'b00, load_value});
    wire signed [31:0] diagonal = !run_mode ? base_re
                                : (loaded > 33'sh07fffffff ? 32'sh7fffffff : loaded[31:0]);

    // The loaded pivot is registered off the handoff path. Its base word is
    // read at least four cycles before the pivot sum is handed over.
    reg  signed [31:0] diagonal_entry;

    always @(posedge clk) begin
        diagonal_entry <= diagonal;
    end

    reg  signed [71:0] base_shift_re;
    reg  signed [71:0] base_shift_im;
    reg         [31:0] scale_r;
    reg         [5:0]  scale_s;

    always @(*) begin
        case (post_kind)
            KIND_DIAG: begin
                base_shift_re = 72'(diagonal_entry) <<< 30;
                base_shift_im = 72'sd0;
            end
            KIND_W: begin
                base_shift_re = 72'(base_re) <<< 20;
                base_shift_im = 72'(base_im) <<< 20;
            end
            KIND_RAW: begin
                base_shift_re = raw_unit ? 72'sd0 : 72'(base_re);
                base_shift_im = raw_unit ? 72'sd0 : 72'(base_im);
            end
            default: begin
                base_shift_re = 72'(base_re) <<< 30;
                base_shift_im = 72'(base_im) <<< 30;
            end
        endcase
        case (post_kind)
            KIND_L: begin
                scale_r = col_r;
                scale_s = 6'd46 + {col_k[4], col_k};
            end
            KIND_RAW: begin
                scale_r = raw_unit ? 32'd1 : entry_r;
                scale_s = raw_unit ? 6'd13 : 6'd33 + {entry_k[4], entry_k};
            end
            default: begin
                scale_r = entry_r;
                scale_s = 6'd46 + {entry_k[4], entry_k};
            end
        endcase
    end

    wire signed [71:0] handoff_re  = acc_re + base_shift_re;
    wire signed [71:0] handoff_im  = acc_im + base_shift_im;
    wire               handoff     = m3_last;
    wire               handoff_mul = handoff & (post_kind != KIND_DIAG);
    wire               handoff_diag = handoff & (post_kind == KIND_DIAG);

    // Reciprocal square root of the pivot
    wire        root_done;
    wire [31:0] root_mantissa;
    wire [4:0]  root_shift;

    rsqrt_unit u_rsqrt (
        .clk      (clk),
        .rst      (clear),
        .start    (root_start),
        .value    (root_value),
        .done     (root_done),
        .mantissa (root_mantissa),
        .shift    (root_shift)
    );

    // Order dropping: a nonlinear column whose pivot is below 2^36 is dropped
    // while dropping is enabled, and so is every NxN column of an order that
    // the 3x3 dropped. A dropped column takes r = 0 and k = 0 in place of its
    // root, so its entries, z and w come out zero. A pivot that is not
    // positive skips the root and writes the zero place one cycle later; a
    // small positive one is judged on the registered pivot while its root
    // runs, and the root's result is replaced.
    wire         col_linear   = run_mode ? (col < 6'(TAPS)) : (col == 6'd0);
    wire         col_fifth    = (col >= 6'(TAPS + 8));
    wire         droppable    = drop_enable & ~col_linear;
    wire         forced       = run_mode & ~col_linear & (col_fifth ? order_drop[1] : order_drop[0]);
    wire         small_pivot  = (root_value[60:36] == 25'd0);
    wire         drop_root    = root_start & droppable & (small_pivot | forced);
    wire         zero_root    = drop_now | (drop_wait & root_done);
    wire         col_dropped  = drop_now | drop_root;

    always @(posedge clk) begin
        if (clear) begin
            root_start <= 1'b0;
            root_busy <= 1'b0;
            root_write <= 1'b0;
            pivot_bad <= 1'b0;
            drop_now <= 1'b0;
            drop_wait <= 1'b0;
        end else begin
            root_start <= 1'b0;
            root_write <= root_done | drop_now;
            drop_now <= 1'b0;
            if (handoff_diag) begin
                if (handoff_re <= 72'sd0) begin
                    if (droppable & ~pivot_bad) begin
                        drop_now <= 1'b1;
                    end else begin
                        pivot_bad <= 1'b1;
                    end
                end else begin
                    root_start <= 1'b1;
                    root_busy <= 1'b1;
                end
            end
            if (root_done) begin
                root_busy <= 1'b0;
            end
            if (drop_root) begin
                drop_wait <= 1'b1;
            end else if (root_done) begin
                drop_wait <= 1'b0;
            end
        end
        if (handoff_diag) begin
            root_value <= handoff_re[60:0];
        end
        if (zero_root) begin
            col_r <= 32'd0;
            col_k <= 5'd0;
        end else if (root_done) begin
            col_r <= root_mantissa;
            col_k <= root_shift;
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
        end else begin
            if (col_dropped & ~run_mode & (col == 6'd1)) begin
                order_drop[0] <= 1'b1;
            end
            if (col_dropped & ~run_mode & (col == 6'd2)) begin
                order_drop[1] <= 1'b1;
            end
            for (int i = 0; i < 16; i++) begin
                if (col_dropped & run_mode & (col == 6'(TAPS + i))) begin
                    drop_mask[i] <= 1'b1;
                end
            end
        end
    end

    // Scale: a (72 bits) times r (32 bits) in four 41x17 pieces a part,
    // (a hi, r hi), (a hi, r lo), (a lo, r hi), (a lo, r lo), with a split
    // at bit 32 of a and bit 16 of r; the real part first. The weights fall
    // by 16 from piece to piece, so the sum is shifted by 16 before each
    // piece is added. The operands of a piece are registered before the
    // multiply, which is split in two halves of r.
    wire signed [71:0] mul_a   = mul_count[2] ? mul_a_im : mul_a_re;
    wire signed [40:0] a_piece = mul_count[1] ? {1'b0, mul_a[31:0]} : {mul_a[71], mul_a[71:32]};
    wire [16:0]        r_piece = mul_count[0] ? {1'b0, mul_r[15:0]} : {1'b0, mul_r[31:16]};

    wire signed [103:0] product_next = (piece_first ? 104'sd0 : product <<< 16)
                                     + 104'(piece_low) + (104'(piece_high) <<< 9);

    always @(posedge clk) begin
        if (clear) begin
            mul_busy <= 1'b0;
            mul_count <= 3'd0;
            select_valid <= 1'b0;
            piece_valid <= 1'b0;
            product_ready <= 1'b0;
        end else begin
            if (handoff_mul) begin
                mul_busy <= 1'b1;
                mul_count <= 3'd0;
            end else if (mul_busy) begin
                mul_count <= mul_count + 3'd1;
                if (mul_count == 3'd7) begin
                    mul_busy <= 1'b0;
                end
            end
            select_valid <= mul_busy;
            piece_valid <= select_valid;
            product_ready <= piece_valid & piece_end;
        end
        if (handoff_mul) begin
            mul_a_re <= handoff_re;
            mul_a_im <= handoff_im;
            mul_r <= scale_r;
            mul_s <= scale_s;
            mul_narrow <= (post_kind == KIND_W);
            mul_kind <= post_kind;
            mul_save <= save_word;
            mul_addr <= save_addr;
            mul_half <= save_half;
            mul_index <= row;
        end
        select_a <= a_piece;
        select_r <= r_piece;
        select_first <= (mul_count[1:0] == 2'd0);
        select_end <= (mul_count[1:0] == 2'd3);
        select_part <= mul_count[2];
        piece_low <= select_a * $signed({1'b0, select_r[8:0]});
        piece_high <= select_a * $signed({1'b0, select_r[16:9]});
        piece_first <= select_first;
        piece_end <= select_end;
        piece_part <= select_part;
        product_part <= piece_part;
        if (piece_valid) begin
            product <= product_next;
        end
    end

    // Round half to even at shift out_s, then saturate to 32 or 23 bits. The
    // shift and the round bits are registered before the rounding. The masks
    // compare each bit place with the shift, which keeps carry chains out.
    wire [6:0]   top_place = {1'b0, out_s} + (out_narrow ? 7'd22 : 7'd31);
    wire [103:0] half_place;
    wire [103:0] below_mask;
    wire [103:0] high_mask;
    wire [103:0] shifted   = product >>> out_s;

    genvar place;

    generate
        for (place = 0; place < 104; place = place + 1) begin : round_masks
            assign half_place[place] = (7'(place + 1) == {1'b0, out_s});
            assign below_mask[place] = (7'(place + 1) < {1'b0, out_s});
            assign high_mask[place]  = (7'(place) >= top_place);
        end
    endgenerate

    always @(posedge clk) begin
        if (clear) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= product_ready;
        end
        round_part <= product_part;
        round_sign <= product[103];
        round_shifted <= shifted[31:0];
        round_half <= |(product & half_place);
        round_sticky <= |(product & below_mask);
        round_overflow <= |((product ^ {104{product[103]}}) & high_mask);
    end

    wire         round_up  = round_half & (round_sticky | round_shifted[0]);
    wire [32:0]  rounded   = {round_shifted[31], round_shifted[31:0]} + {32'd0, round_up};
    wire [23:0]  rounded_w = {round_shifted[22], round_shifted[22:0]} + {23'd0, round_up};

    reg  [31:0]  saturated;

    always @(*) begin
        if (out_narrow) begin
            if (round_overflow) begin
                saturated = round_sign ? 32'hffc00000 : 32'h003fffff;
            end else if (rounded_w[23:22] == 2'b01) begin
                saturated = 32'h003fffff;
            end else begin
                saturated = {{9{rounded_w[22]}}, rounded_w[22:0]};
            end
        end else begin
            if (round_overflow) begin
                saturated = round_sign ? 32'h80000000 : 32'h7fffffff;
            end else if (rounded[32:31] == 2'b01) begin
                saturated = 32'h7fffffff;
            end else begin
                saturated = rounded[31:0];
            end
        end
    end

    // The place and shift of a product are taken in the cycle before its
    // first round, and they hold until the write after its last.
    always @(posedge clk) begin
        if (clear) begin
            out_write <= 1'b0;
            out_raw_done <= 1'b0;
        end else begin
            out_write <= round_valid & round_part & (out_kind != KIND_RAW);
            out_raw_done <= round_valid & round_part & (out_kind == KIND_RAW);
        end
        if (handoff_diag) begin
            out_save <= save_word;
            out_addr <= save_addr;
            out_half <= save_half;
            out_kind <= KIND_DIAG;
        end else if (mul_busy && mul_count == 3'd5) begin
            out_s <= mul_s;
            out_narrow <= mul_narrow;
            out_kind <= mul_kind;
            out_save <= mul_save;
            out_addr <= mul_addr;
            out_half <= mul_half;
            out_index <= mul_index;
        end
        if (zero_root) begin
            out_re <= 32'd0;
            out_im <= 32'd0;
        end else if (root_done) begin
            out_re <= root_mantissa;
            out_im <= {{27{root_shift[4]}}, root_shift};
        end else if (round_valid) begin
            if (round_part) begin
                out_im <= saturated;
            end else begin
                out_re <= saturated;
            end
        end
    end

    wire post_idle = ~mul_busy & ~select_valid & ~piece_valid & ~product_ready & ~round_valid
                   & ~out_write & ~out_raw_done
                   & ~root_start & ~root_busy & ~root_write;
    wire pipe_idle = ~st_busy & ~tag1_valid & ~tag2_valid & ~tag3_valid & ~fire1_pending
                   & ~m0_valid & ~m0_last & ~m1_valid & ~m1_last & ~m2_valid & ~m2_last
                   & ~m3_last & ~direct_valid;
    wire all_idle  = pipe_idle & post_idle;

    // -----------------------------------------------------------------------
    // Controller
    // -----------------------------------------------------------------------

    wire       row_last      = (row == size - 6'd1);
    wire [5:0] row_below     = row - 6'd1;
    wire [9:0] next_row_word = row_word + {5'd0, row[5:1]} + 10'd1;
    wire [9:0] next_col_word = col_word + {5'd0, col[5:1]} + 10'd1;
    wire       engine_free   = ~st_busy | st_end;

    // Stream launched this cycle
    always @(*) begin
        launch        = 1'b0;
        launch_column = 1'b0;
        launch_kcount = col;
        launch_xaddr  = row_word;
        launch_yaddr  = col_word;
        launch_rk_x   = 1'b0;
        launch_base_y = 1'b0;
        launch_half   = col[0];
        launch_k      = 6'd0;
        launch_kword  = next_row_word;
        launch_op     = OP_XCY;
        case (state)
            S_DIAG: begin
                launch = ~st_busy;
                launch_xaddr = col_word;
            end
            S_ROWS: begin
                launch = engine_free;
            end
            S_FWD: begin
                launch = ~st_busy;
                launch_kcount = row;
                launch_yaddr = ZBASE[9:0];
                launch_rk_x = 1'b1;
                launch_base_y = 1'b1;
                launch_half = row[0];
                launch_op = OP_XY;
            end
            S_BWD: begin
                launch = ~st_busy;
                launch_column = 1'b1;
                launch_kcount = row;
                launch_xaddr = row_word + {5'd0, row[5:1]};
                launch_yaddr = ZBASE[9:0];
                launch_half = row[0];
                launch_k = row + 6'd1;
                launch_op = OP_CXY;
            end
            S_T21, S_T32, S_T31A: begin
                launch = ~st_busy;
                launch_column = 1'b1;
                launch_kcount = 6'd0;
                launch_xaddr = (state == S_T32) ? 10'd1 : 10'd0;
                launch_yaddr = (state == S_T21) ? 10'd1 : 10'd2;
                launch_half = (state == S_T32);
                launch_k = size;
                launch_op = OP_XY;
            end
            default: begin
            end
        endcase
    end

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
            direct_valid <= 1'b0;
            cw_valid <= 1'b0;
        end else begin
            done <= 1'b0;
            direct_valid <= 1'b0;

            // Coefficient write with each w
            cw_valid <= out_write & (out_kind == KIND_W);
            cw_lane <= out_index[1:0];
            cw_addr <= {~active_page, out_index[5:2]};
            cw_data <= {out_re[22:0], out_im[22:0]};

            case (state)
                S_IDLE: begin
                    if (run_begin) begin
                        run_mode <= mode;
                        size <= mode ? 6'(N) : 6'd3;
                        load_value <= dload;
                        pivot_fail <= 1'b0;
                        col <= 6'd0;
                        col_word <= 10'd0;
                        post_kind <= KIND_DIAG;
                        state <= S_DIAG;
                    end
                end

                // Pivot of column j
                S_DIAG: begin
                    if (launch) begin
                        state <= S_DIAG_WAIT;
                    end
                end

                S_DIAG_WAIT: begin
                    if (pivot_bad) begin
                        pivot_fail <= 1'b1;
                        state <= S_FINISH;
                    end else if (all_idle) begin
                        row <= col + 6'd1;
                        row_word <= next_col_word;
                        post_kind <= KIND_L;
                        state <= (col == size - 6'd1) ? S_COL_END : S_ROWS;
                    end
                end

                // Entries below the pivot, one stream a row, back to back
                S_ROWS: begin
                    if (launch) begin
                        row <= row + 6'd1;
                        row_word <= next_row_word;
                        if (row_last) begin
                            state <= S_COL_END;
                        end
                    end
                end

                S_COL_END: begin
                    if (all_idle) begin
                        col <= col + 6'd1;
                        col_word <= next_col_word;
                        if (col != size - 6'd1) begin
                            post_kind <= KIND_DIAG;
                            state <= S_DIAG;
                        end else if (run_mode) begin
                            row <= 6'd0;
                            row_word <= 10'd0;
                            post_kind <= KIND_Z;
                            state <= S_FWD;
                        end else begin
                            post_kind <= KIND_RAW;
                            raw_unit <= 1'b0;
                            state <= S_T21;
                        end
                    end
                end

                // Forward substitution
                S_FWD: begin
                    if (launch) begin
                        state <= S_FWD_WAIT;
                    end
                end

                S_FWD_WAIT: begin
                    if (all_idle) begin
                        if (row_last) begin
                            post_kind <= KIND_W;
                            state <= S_BWD;
                        end else begin
                            row <= row + 6'd1;
                            row_word <= next_row_word;
                            state <= S_FWD;
                        end
                    end
                end

                // Back substitution, from row N - 1 down
                S_BWD: begin
                    if (launch) begin
                        state <= S_BWD_WAIT;
                    end
                end

                S_BWD_WAIT: begin
                    if (all_idle) begin
                        if (row == 6'd0) begin
                            state <= S_FINISH;
                        end else begin
                            row <= row_below;
                            row_word <= row_word - {5'd0, row_below[5:1]} - 10'd1;
                            state <= S_BWD;
                        end
                    end
                end

                // Transform from the 3x3 factor
                S_T21: begin
                    if (launch) begin
                        state <= S_T21_WAIT;
                    end
                end

                S_T21_WAIT: begin
                    if (out_raw_done) begin
                        new_t21 <= {negate_sat16(out_re), negate_sat16(out_im)};
                        state <= S_T32;
                    end
                end

                S_T32: begin
                    if (launch) begin
                        state <= S_T32_WAIT;
                    end
                end

                S_T32_WAIT: begin
                    if (out_raw_done) begin
                        new_t32 <= {negate_sat16(out_re), negate_sat16(out_im)};
                        state <= S_T31A;
                    end
                end

                S_T31A: begin
                    if (launch) begin
                        state <= S_T31A_WAIT;
                    end
                end

                S_T31A_WAIT: begin
                    if (out_raw_done) begin
                        raw_re <= out_re;
                        raw_im <= out_im;
                        raw_unit <= 1'b1;
                        direct_valid <= 1'b1;
                        direct_x <= {{16{new_t21[31]}}, new_t21[31:16], {16{new_t21[15]}}, new_t21[15:0]};
                        direct_y <= {{16{new_t32[31]}}, new_t32[31:16], {16{new_t32[15]}}, new_t32[15:0]};
                        state <= S_T31B_WAIT;
                    end
                end

                S_T31B_WAIT: begin
                    if (out_raw_done) begin
                        new_t31 <= {sat16_difference(out_re, raw_re), sat16_difference(out_im, raw_im)};
                        state <= S_FINISH;
                    end
                end

                S_FINISH: begin
                    if (all_idle) begin
                        done <= 1'b1;
                        state <= S_HOLD;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    function automatic [15:0] negate_sat16(input [31:0] value);
        reg signed [32:0] negative;
        begin
            negative = -33'($signed(value));
            if (negative > 33'sd32767) begin
                negate_sat16 = 16'h7fff;
            end else if (negative < -33'sd32768) begin
                negate_sat16 = 16'h8000;
            end else begin
                negate_sat16 = negative[15:0];
            end
        end
    endfunction

    function automatic [15:0] sat16_difference(input [31:0] first, input [31:0] second);
        reg signed [32:0] difference;
        begin
            difference = 33'($signed(first)) - 33'($signed(second));
            if (difference > 33'sd32767) begin
                sat16_difference = 16'h7fff;
            end else if (difference < -33'sd32768) begin
                sat16_difference = 16'h8000;
            end else begin
                sat16_difference = difference[15:0];
            end
        end
    endfunction

endmodule
