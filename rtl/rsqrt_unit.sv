// ===========================================================================
// rsqrt_unit.sv    Exact reciprocal square root, one bit a cycle
// ===========================================================================

module rsqrt_unit (
    input         clk,
    input         rst,
    input         start,
    input  [60:0] value,
    output reg    done,
    output [31:0] mantissa,
    output [4:0]  shift
);

    // The root R = floor(2^47 / sqrt(m)) is found bit by bit from bit 32 down.
    // With E = 2^94 - R^2 m, the scaled remainder e = E / 4^b and the trial
    // t = (2^(b+1) R m + 4^b m) / 4^b stay exact integers because the low 62
    // bits of E are zero. Bounds: e < (2^(35-b) + 4) 2^32 < 2^68 and
    // t < 2^66 + 2^32, so 69-bit signed arithmetic is exact. The result is the
    // nearest integer to 2^46 / sqrt(m), which is (R + 1) / 2 rounded down.
    // Mantissa and shift hold from done until the next start.

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] NORMALIZE = 2'd1;
    localparam [1:0] ITERATE   = 2'd2;
    localparam [1:0] FINISH    = 2'd3;

    reg [1:0]  state;
    reg [61:0] norm;
    reg [4:0]  exponent;
    reg [68:0] remainder;
    reg [68:0] trial;
    reg [32:0] root;
    reg [5:0]  bit_count;

    // m stays in the low bits of norm while the root is found
    wire [68:0] m_wide     = {37'd0, norm[31:0]};
    wire [68:0] difference = remainder - trial;
    wire        take       = ~difference[68];
    wire [68:0] trial_next = (trial << 1) + (take ? m_wide + (m_wide << 1) : -m_wide);
    wire [32:0] root_up    = root + 33'd1;

    assign mantissa = root_up[32:1];
    assign shift    = exponent;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= NORMALIZE;
                    end
                end

                NORMALIZE: begin
                    if (norm[61:30] != 32'd0 && norm[61:32] == 30'd0) begin
                        state <= ITERATE;
                    end
                end

                ITERATE: begin
                    if (bit_count == 6'd0) begin
                        state <= FINISH;
                    end
                end

                default: begin
                    done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Scale by powers of four into [2^30, 2^32), by 4^4 while far, then
    // one root bit a cycle
    always @(posedge clk) begin
        case (state)
            IDLE: begin
                norm <= {1'b0, value};
                exponent <= 5'd0;
            end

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
                    remainder <= 69'd1 << 30;
                    trial <= {37'd0, norm[31:0]};
                    root <= 33'd0;
                    bit_count <= 6'd32;
                end
            end

            ITERATE: begin
                root <= {root[31:0], take};
                remainder <= (take ? difference : remainder) << 2;
                trial <= trial_next;
                bit_count <= bit_count - 6'd1;
            end

            default: begin
            end
        endcase
    end

endmodule
