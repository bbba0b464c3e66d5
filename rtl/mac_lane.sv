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
    // Basis alignment
    // ------------------------------------------------------------------------

    // The basis word is taken with the bank address and waits for the
    // coefficient, which leaves the bank two cycles later.
    reg  [23:0] basis_read;
    reg  [23:0] basis_aligned;
    reg  [23:0] basis_coef;

    always @(posedge clk) begin
        basis_read <= basis;
        basis_aligned <= basis_read;
        basis_coef <= basis_aligned;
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

    wire signed [13:0] c_i = coef_i;
    wire signed [13:0] c_q = coef_q;
    wire signed [11:0] u_i = basis_coef[23:12];
    wire signed [11:0] u_q = basis_coef[11:0];

    reg  signed [25:0] product_ii;
    reg  signed [25:0] product_qq;
    reg  signed [25:0] product_iq;
    reg  signed [25:0] product_qi;
    reg  signed [26:0] term_i;
    reg  signed [26:0] term_q;

    always @(posedge clk) begin
        product_ii <= c_i * u_i;
        product_qq <= c_q * u_q;
        product_iq <= c_i * u_q;
        product_qi <= c_q * u_i;
        term_i <= product_ii - product_qq;
        term_q <= product_iq + product_qi;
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
