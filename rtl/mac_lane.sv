// ===========================================================================
// mac_lane.sv    Complex multiply-accumulate lane
// ===========================================================================

module mac_lane (
    input             clk,

    // Slot operands
    input      [23:0] basis,
    input      [45:0] coef_word,

    // Accumulator control
    input             acc_enable,
    input             acc_first,
    output reg [31:0] acc_i,
    output reg [31:0] acc_q
);

    // ------------------------------------------------------------------------
    // Basis register
    // ------------------------------------------------------------------------

    // The basis word comes with the coefficient word, two cycles after the
    // bank read.
    reg  [23:0] basis_coef;

    always @(posedge clk) begin
        basis_coef <= basis;
    end

    // ------------------------------------------------------------------------
    // Lane coefficient
    // ------------------------------------------------------------------------

    function automatic [13:0] lane_coef(input [22:0] word);
        reg        up;
        reg [14:0] rounded;
        up = word[8] & ((|word[7:0]) | word[9]);
        rounded = {word[22], word[22:9]} + {14'd0, up};
        if (rounded[14] != rounded[13]) begin
            lane_coef = rounded[14] ? 14'h2000 : 14'h1fff;
        end else begin
            lane_coef = rounded[13:0];
        end
    endfunction

    reg  [13:0] coef_i;
    reg  [13:0] coef_q;

    always @(posedge clk) begin
        coef_i <= lane_coef(coef_word[45:23]);
        coef_q <= lane_coef(coef_word[22:0]);
    end

    // ------------------------------------------------------------------------
    // Complex multiply
    // ------------------------------------------------------------------------

    // The basis word is split into a signed upper and an unsigned lower six
    // bits, so that the first stage holds two narrow products per term and
    // the second stage joins them.
    wire signed [13:0] c_i = coef_i;
    wire signed [13:0] c_q = coef_q;
    wire signed [5:0]  u_i_high = basis_coef[23:18];
    wire signed [5:0]  u_q_high = basis_coef[11:6];
    wire signed [6:0]  u_i_low = {1'b0, basis_coef[17:12]};
    wire signed [6:0]  u_q_low = {1'b0, basis_coef[5:0]};

    reg  signed [20:0] real_high;
    reg  signed [21:0] real_low;
    reg  signed [20:0] imag_high;
    reg  signed [21:0] imag_low;
    reg  signed [26:0] term_i;
    reg  signed [26:0] term_q;

    always @(posedge clk) begin
        real_high <= c_i * u_i_high - c_q * u_q_high;
        real_low <= c_i * u_i_low - c_q * u_q_low;
        imag_high <= c_i * u_q_high + c_q * u_i_high;
        imag_low <= c_i * u_q_low + c_q * u_i_low;
        term_i <= (real_high <<< 6) + real_low;
        term_q <= (imag_high <<< 6) + imag_low;
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    wire [31:0] base_i = acc_first ? 32'd0 : acc_i;
    wire [31:0] base_q = acc_first ? 32'd0 : acc_q;
    wire [31:0] term_i_wide = {{5{term_i[26]}}, term_i};
    wire [31:0] term_q_wide = {{5{term_q[26]}}, term_q};

    always @(posedge clk) begin
        if (acc_enable) begin
            acc_i <= base_i + term_i_wide;
            acc_q <= base_q + term_q_wide;
        end
    end

endmodule
