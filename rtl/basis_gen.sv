// ===========================================================================
// basis_gen.sv    Raw basis, order transform and shadow basis
// ===========================================================================

module basis_gen (
    input             clk,
    input             rst,
    input             scan_en,

    // Reference of one estimate
    input             est_start,
    input      [15:0] est_num,
    input      [23:0] est_x,

    // Transform
    input             commit,
    input      [31:0] new_t21,
    input      [31:0] new_t31,
    input      [31:0] new_t32,
    output reg [31:0] t21,
    output reg [31:0] t31,
    output reg [31:0] t32,

    // Decorrelated words under the active and the new transform
    output reg [23:0] phi3,
    output reg [23:0] phi5,
    output reg [23:0] phi3_shadow,
    output reg [23:0] phi5_shadow,

    // Raw basis to the training path
    output reg        psi_valid,
    output reg [15:0] psi_num,
    output     [71:0] psi_data
);

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic [11:0] clip12(input signed [17:0] value);
        if (value > 18'sd2047) begin
            clip12 = 12'h7ff;
        end else if (value < -18'sd2048) begin
            clip12 = 12'h800;
        end else begin
            clip12 = value[11:0];
        end
    endfunction

    // rhte(value, 22) of a magnitude product
    function automatic signed [16:0] round22(input signed [37:0] value);
        reg up;
        up = value[21] & ((|value[20:0]) | value[22]);
        round22 = $signed(value[37:22]) + $signed({16'd0, up});
    endfunction

    // rhte(value, 13) of a transform term
    function automatic signed [16:0] round13(input signed [29:0] value);
        reg up;
        up = value[12] & ((|value[11:0]) | value[13]);
        round13 = $signed(value[29:13]) + $signed({16'd0, up});
    endfunction

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------

    reg [12:1] step;

    always @(posedge clk) begin
        if (rst) begin
            step <= 12'd0;
        end else begin
            step <= {step[11:1], est_start};
        end
    end

    wire signed [11:0] x_i = est_x[23:12];
    wire signed [11:0] x_q = est_x[11:0];

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // One gate for each strobe that loads registers. Like every register gate
    // of the core each also opens during reset. The registers without a
    // reset then take their inputs, and each is loaded again by the next
    // estimate before it is read.
    wire        start_clk;
    wire [12:3] step_clk;
    wire        commit_clk;

    clock_gate u_start_gate (
        .clk     (clk),
        .enable  (est_start | rst),
        .scan_en (scan_en),
        .gclk    (start_clk)
    );

    genvar index;

    generate
        for (index = 3; index <= 12; index = index + 1) begin : u_step
            clock_gate u_gate (
                .clk     (clk),
                .enable  (step[index] | rst),
                .scan_en (scan_en),
                .gclk    (step_clk[index])
            );
        end
    endgenerate

    clock_gate u_commit_gate (
        .clk     (clk),
        .enable  (commit | rst),
        .scan_en (scan_en),
        .gclk    (commit_clk)
    );

    // ------------------------------------------------------------------------
    // Squared magnitude
    // ------------------------------------------------------------------------

    reg  [23:0] m2;
    reg  [23:0] x_hold;
    reg  [15:0] num_hold;

    wire signed [23:0] square_i = x_i * x_i;
    wire signed [23:0] square_q = x_q * x_q;

    always @(posedge start_clk) begin
        m2 <= square_i + square_q;
        num_hold <= est_num;
    end

    always @(posedge step_clk[7]) begin
        x_hold <= est_x;
    end

    // ------------------------------------------------------------------------
    // Magnitude multiplier
    // ------------------------------------------------------------------------

    // Shared by m2 * m2 (two halves), m2 * x and m4 * x, one operand pair a
    // cycle. The 13-bit operand is split so that each stage holds half a tree.
    reg  [24:0] m4;
    reg  [24:0] mag_a;
    reg  signed [12:0] mag_b;

    always @(*) begin
        mag_a = {1'b0, m2};
        mag_b = {1'b0, m2[11:0]};
        if (step[2]) begin
            mag_b = {1'b0, m2[23:12]};
        end else if (step[3]) begin
            mag_b = {x_i[11], x_i};
        end else if (step[4]) begin
            mag_b = {x_q[11], x_q};
        end else if (step[6]) begin
            mag_a = m4;
            mag_b = {x_i[11], x_i};
        end else if (step[7]) begin
            mag_a = m4;
            mag_b = {x_q[11], x_q};
        end
    end

    reg  signed [31:0] mag_low;
    reg  signed [30:0] mag_high;
    reg  signed [37:0] mag_product;

    wire signed [31:0] mag_low_next = $signed({1'b0, mag_a}) * $signed({1'b0, mag_b[6:0]});
    wire signed [30:0] mag_high_next = $signed({1'b0, mag_a}) * $signed(mag_b[12:7]);
    wire signed [37:0] mag_sum = (mag_high <<< 7) + mag_low;

    always @(posedge clk) begin
        mag_low <= mag_low_next;
        mag_high <= mag_high_next;
        mag_product <= mag_sum;
    end

    // ------------------------------------------------------------------------
    // Fourth power
    // ------------------------------------------------------------------------

    reg  [35:0] low_hold;
    reg  [26:0] square_top;
    reg         square_sticky;

    wire [47:0] square_full = {mag_product[35:0], 12'd0} + {12'd0, low_hold};
    wire        square_up = square_top[0] & (square_sticky | square_top[1]);

    always @(posedge step_clk[3]) begin
        low_hold <= mag_product[35:0];
    end

    always @(posedge step_clk[4]) begin
        square_top <= square_full[47:21];
        square_sticky <= |square_full[20:0];
    end

    always @(posedge step_clk[5]) begin
        m4 <= square_top[26:1] + {25'd0, square_up};
    end

    // ------------------------------------------------------------------------
    // Raw basis
    // ------------------------------------------------------------------------

    reg  signed [11:0] psi3_i;
    reg  signed [11:0] psi3_q;
    reg  signed [11:0] psi5_i;
    reg  signed [11:0] psi5_q;

    wire [23:0] psi3 = {psi3_i, psi3_q};
    wire [23:0] psi5 = {psi5_i, psi5_q};

    wire [11:0] mag_clip = clip12(round22(mag_product));

    always @(posedge step_clk[5]) begin
        psi3_i <= mag_clip;
    end

    always @(posedge step_clk[6]) begin
        psi3_q <= mag_clip;
    end

    always @(posedge step_clk[8]) begin
        psi5_i <= mag_clip;
    end

    always @(posedge step_clk[9]) begin
        psi5_q <= mag_clip;
    end

    always @(posedge clk) begin
        if (rst) begin
            psi_valid <= 1'b0;
        end else begin
            psi_valid <= step[9];
        end
    end

    always @(posedge step_clk[9]) begin
        psi_num <= num_hold;
    end

    assign psi_data = {x_hold, psi3, psi5};

    // ------------------------------------------------------------------------
    // Active transform
    // ------------------------------------------------------------------------

    always @(posedge commit_clk) begin
        if (rst) begin
            t21 <= 32'd0;
            t31 <= 32'd0;
            t32 <= 32'd0;
        end else begin
            t21 <= new_t21;
            t31 <= new_t31;
            t32 <= new_t32;
        end
    end

    // ------------------------------------------------------------------------
    // Transform multiplier
    // ------------------------------------------------------------------------

    // Complex 16 x 12 products for the active set (t21, t31, t32) and the new
    // set that feeds the shadow words, one product a cycle, three cycles long.
    reg  [31:0] term_t;
    reg  [23:0] term_p;

    always @(*) begin
        term_t = t21;
        term_p = est_x;
        if (step[4]) begin
            term_t = t31;
        end else if (step[5]) begin
            term_t = new_t21;
        end else if (step[6]) begin
            term_t = new_t31;
        end else if (step[7]) begin
            term_t = t32;
            term_p = psi3;
        end else if (step[8]) begin
            term_t = new_t32;
            term_p = psi3;
        end
    end

    // Operands are registered first, then the 12-bit operand is split as in
    // the lanes: two narrow products per term, joined in the last stage.
    reg  [31:0] operand_t;
    reg  [23:0] operand_p;

    always @(posedge clk) begin
        operand_t <= term_t;
        operand_p <= term_p;
    end

    wire signed [15:0] t_i = operand_t[31:16];
    wire signed [15:0] t_q = operand_t[15:0];
    wire signed [5:0]  p_i_high = operand_p[23:18];
    wire signed [5:0]  p_q_high = operand_p[11:6];
    wire signed [6:0]  p_i_low = {1'b0, operand_p[17:12]};
    wire signed [6:0]  p_q_low = {1'b0, operand_p[5:0]};

    reg  signed [22:0] real_high;
    reg  signed [23:0] real_low;
    reg  signed [22:0] imag_high;
    reg  signed [23:0] imag_low;
    reg  signed [28:0] term_i;
    reg  signed [28:0] term_q;

    always @(posedge clk) begin
        real_high <= t_i * p_i_high - t_q * p_q_high;
        real_low <= t_i * p_i_low - t_q * p_q_low;
        imag_high <= t_i * p_q_high + t_q * p_i_high;
        imag_low <= t_i * p_q_low + t_q * p_i_low;
        term_i <= (real_high <<< 6) + real_low;
        term_q <= (imag_high <<< 6) + imag_low;
    end

    // ------------------------------------------------------------------------
    // Decorrelated words
    // ------------------------------------------------------------------------

    reg  signed [16:0] round21_i;
    reg  signed [16:0] round21_q;
    reg  signed [16:0] round21_new_i;
    reg  signed [16:0] round21_new_q;
    reg  signed [28:0] term31_i;
    reg  signed [28:0] term31_q;
    reg  signed [28:0] term31_new_i;
    reg  signed [28:0] term31_new_q;
    reg  signed [16:0] round5_i;
    reg  signed [16:0] round5_q;
    reg  signed [16:0] round5_new_i;
    reg  signed [16:0] round5_new_q;

    wire signed [16:0] term_round_i = round13({term_i[28], term_i});
    wire signed [16:0] term_round_q = round13({term_q[28], term_q});
    wire signed [29:0] sum5_i = term_i + term31_i;
    wire signed [29:0] sum5_q = term_q + term31_q;
    wire signed [29:0] sum5_new_i = term_i + term31_new_i;
    wire signed [29:0] sum5_new_q = term_q + term31_new_q;

    always @(posedge step_clk[6]) begin
        round21_i <= term_round_i;
        round21_q <= term_round_q;
    end

    always @(posedge step_clk[7]) begin
        term31_i <= term_i;
        term31_q <= term_q;
        phi3 <= {clip12(psi3_i + round21_i), clip12(psi3_q + round21_q)};
    end

    always @(posedge step_clk[8]) begin
        round21_new_i <= term_round_i;
        round21_new_q <= term_round_q;
    end

    always @(posedge step_clk[9]) begin
        term31_new_i <= term_i;
        term31_new_q <= term_q;
        phi3_shadow <= {clip12(psi3_i + round21_new_i), clip12(psi3_q + round21_new_q)};
    end

    always @(posedge step_clk[10]) begin
        round5_i <= round13(sum5_i);
        round5_q <= round13(sum5_q);
    end

    always @(posedge step_clk[11]) begin
        round5_new_i <= round13(sum5_new_i);
        round5_new_q <= round13(sum5_new_q);
        phi5 <= {clip12(psi5_i + round5_i), clip12(psi5_q + round5_q)};
    end

    always @(posedge step_clk[12]) begin
        phi5_shadow <= {clip12(psi5_i + round5_new_i), clip12(psi5_q + round5_new_q)};
    end

endmodule
