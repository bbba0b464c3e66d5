// ===========================================================================
// rsqrt_unit.sv    Exact reciprocal square root, one bit a cycle
// ===========================================================================

module rsqrt_unit (
    input         clk,
    input         rst,
    input         start,
    input  [60:0] value,
    input         load,
    input  [31:0] load_mantissa,
    input  [4:0]  load_shift,
    output reg    done,
    output [31:0] mantissa,
    output [4:0]  shift
);

    // The root R = floor(2^47 / sqrt(m)) is found bit by bit from bit 32 down.
    // With E = 2^94 - R^2 m, the scaled remainder e = E / 4^b and the trial
    // t = (2^(b+1) R m + 4^b m) / 4^b stay exact integers because the low 62
    // bits of E are zero. With Q the root bits found so far, t = 4 Q m + m,
    // so only the product P = Q m is kept, P < 2^65. Bounds: e < (2^(35-b)
    // + 4) 2^32 < 2^68 and t < 2^67, so 69-bit signed arithmetic is exact.
    // The result is the nearest integer to 2^46 / sqrt(m), which is (R + 1) / 2
    // rounded down.
    // The root register then holds the result until the next start. A load
    // while idle puts a scale factor read from memory in its place.

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] NORMALIZE = 2'd1;
    localparam [1:0] ITERATE   = 2'd2;
    localparam [1:0] FINISH    = 2'd3;

    reg [1:0]  state;
    reg [61:0] norm;
    reg [4:0]  exponent;
    reg [68:0] remainder;
    reg [64:0] product;
    reg [32:0] root;
    reg [5:0]  bit_count;

    // m is the top of norm once norm is in [2^60, 2^62)
    wire [31:0] m          = norm[61:30];
    wire        normalized = (norm[61:60] != 2'd0);
    wire [68:0] trial      = {2'b00, product, 2'b00} + {37'd0, m};
    wire [68:0] difference = remainder - trial;
    wire        take       = ~difference[68];
    wire [64:0] product_up = {product[63:0], 1'b0} + {33'd0, m & {32{take}}};
    wire [32:0] root_up    = root + 33'd1;

    assign mantissa = root[31:0];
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
                    if (normalized) begin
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

    // Scale by powers of four into [2^60, 2^62), by 4^4 while far, with
    // the exponent counted down from 15
    always @(posedge clk) begin
        if (state == IDLE) begin
            norm <= {1'b0, value};
        end else if (norm[61:54] == 8'd0) begin
            norm <= norm << 8;
        end else if (!normalized) begin
            norm <= norm << 2;
        end

        if (state == IDLE) begin
            if (start) begin
                exponent <= 5'd15;
            end else if (load) begin
                exponent <= load_shift;
            end
        end else if (state == NORMALIZE) begin
            if (norm[61:54] == 8'd0) begin
                exponent <= exponent - 5'd4;
            end else if (!normalized) begin
                exponent <= exponent - 5'd1;
            end
        end
    end

    // One root bit a cycle; remainder, product and count load on every
    // cycle before the first bit
    always @(posedge clk) begin
        if (state == ITERATE) begin
            remainder <= (take ? difference : remainder) << 2;
            product <= product_up;
            bit_count <= bit_count - 6'd1;
        end else begin
            remainder <= 69'd1 << 30;
            product <= 65'd0;
            bit_count <= 6'd32;
        end

        case (state)
            IDLE: begin
                if (load) begin
                    root <= {1'b0, load_mantissa};
                end
            end

            NORMALIZE: begin
                root <= 33'd0;
            end

            ITERATE: begin
                root <= {root[31:0], take};
            end

            default: begin
                root <= {1'b0, root_up[32:1]};
            end
        endcase
    end

endmodule
