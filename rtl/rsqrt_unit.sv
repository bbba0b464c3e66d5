// ===========================================================================
// rsqrt_unit.sv    Exact reciprocal square root, one bit a cycle
// ===========================================================================

module rsqrt_unit (
    input             clk,
    input             rst,
    input             start,
    input      [60:0] value,
    output reg        done,
    output reg [31:0] mantissa,
    output reg [4:0]  shift
);

    // The root R = floor(2^47 / sqrt(m)) is found bit by bit from bit 32 down.
    // With E = 2^94 - R^2 m, the scaled remainder e = E / 4^b and the trial
    // t = (2^(b+1) R m + 4^b m) / 4^b stay exact integers because the low 62
    // bits of E are zero. Bounds: e < (2^(35-b) + 4) 2^32 < 2^68 and
    // t < 2^66 + 2^32, so 69-bit signed arithmetic is exact. The result is the
    // nearest integer to 2^46 / sqrt(m), which is (R + 1) / 2 rounded down.

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] NORMALIZE = 2'd1;
    localparam [1:0] ITERATE   = 2'd2;
    localparam [1:0] FINISH    = 2'd3;

    reg [1:0]  state;
    reg [61:0] norm;
    reg [4:0]  exponent;
    reg [31:0] m_value;
    reg [68:0] remainder;
    reg [68:0] trial;
    reg [32:0] root;
    reg [5:0]  bit_count;

    wire [68:0] difference = remainder - trial;
    wire        take       = ~difference[68];
    wire [68:0] m_wide     = {37'd0, m_value};
    wire [68:0] trial_take = (trial << 1) + m_wide + (m_wide << 1);
    wire [68:0] trial_skip = (trial << 1) - m_wide;
    wire [32:0] root_up    = root + 33'd1;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
            mantissa <= 32'd0;
            shift <= 5'd0;
            norm <= 62'd0;
            exponent <= 5'd0;
            m_value <= 32'd0;
            remainder <= 69'd0;
            trial <= 69'd0;
            root <= 33'd0;
            bit_count <= 6'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        norm <= {1'b0, value};
                        exponent <= 5'd0;
                        state <= NORMALIZE;
                    end
                end

                // Scale by powers of four into [2^30, 2^32), by 4^4 while far
                NORMALIZE: begin
                    if (norm[61:40] != 22'd0) begin
                        norm <= norm >> 8;
                        exponent <= exponent + 5'd4;
                    end else if (norm[39:32] != 8'd0) begin
                        norm <= norm >> 2;
                        exponent <= exponent + 5'd1;
                    end else if (norm[31:22] == 10'd0) begin
                        norm <= norm << 8;
                        exponent <= exponent - 5'd4;
                    end else if (norm[31:30] == 2'd0) begin
                        norm <= norm << 2;
                        exponent <= exponent - 5'd1;
                    end else begin
                        m_value <= norm[31:0];
                        remainder <= 69'd1 << 30;
                        trial <= {37'd0, norm[31:0]};
                        root <= 33'd0;
                        bit_count <= 6'd32;
                        state <= ITERATE;
                    end
                end

                // One root bit a cycle
                ITERATE: begin
                    root <= {root[31:0], take};
                    if (take) begin
                        remainder <= difference << 2;
                        trial <= trial_take;
                    end else begin
                        remainder <= remainder << 2;
                        trial <= trial_skip;
                    end
                    if (bit_count == 6'd0) begin
                        state <= FINISH;
                    end
                    bit_count <= bit_count - 6'd1;
                end

                FINISH: begin
                    mantissa <= root_up[32:1];
                    shift <= exponent;
                    done <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
