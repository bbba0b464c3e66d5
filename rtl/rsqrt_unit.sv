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

    // The root R = floor(2^47 / sqrt(m)) equals the integer square root of
    // the quotient q = floor(2^94 / m), q <= 2^64. The division gives two
    // quotient bits a cycle, from bit 64 down, and the square root takes the
    // two bits of the cycle before as its next radicand pair. The division
    // remainder stays below m < 2^32 and the root remainder at most 2 R, so
    // 33 and 36 bits hold them exactly. The result is the nearest integer to
    // 2^46 / sqrt(m), which is (R + 1) / 2 rounded down. The root register
    // then holds the result until the next start. A load while idle puts a
    // scale factor read from memory in its place.

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] NORMALIZE = 2'd1;
    localparam [1:0] ITERATE   = 2'd2;
    localparam [1:0] FINISH    = 2'd3;

    reg [1:0]  state;
    reg [61:0] norm;
    reg [4:0]  exponent;
    reg [31:0] divide;
    reg [33:0] remainder;
    reg [1:0]  pair;
    reg [32:0] root;
    reg [5:0]  bit_count;

    // m is the top of norm once norm is in [2^60, 2^62)
    wire [31:0] m          = norm[61:30];
    wire        normalized = (norm[61:60] != 2'd0);

    // Two quotient bits
    wire [32:0] double_1   = {divide, 1'b0};
    wire [32:0] reduced_1  = double_1 - {1'b0, m};
    wire        quotient_1 = ~reduced_1[32];
    wire [31:0] divide_1   = quotient_1 ? reduced_1[31:0] : double_1[31:0];
    wire [32:0] double_2   = {divide_1, 1'b0};
    wire [32:0] reduced_2  = double_2 - {1'b0, m};
    wire        quotient_2 = ~reduced_2[32];
    wire [31:0] divide_2   = quotient_2 ? reduced_2[31:0] : double_2[31:0];

    // One root bit
    wire [35:0] radicand   = {remainder, pair};
    wire [35:0] difference = radicand - {1'b0, root, 2'b01};
    wire        take       = ~difference[35];
    wire [32:0] root_up    = root + 33'd1;

    // First quotient bit 1 only for m = 2^30
    wire        first_bit  = (m == 32'h40000000);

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

    // One root bit a cycle; divider, remainder and count load on every
    // cycle before the first bit
    always @(posedge clk) begin
        if (state == ITERATE) begin
            divide <= divide_2;
            pair <= {quotient_1, quotient_2};
            remainder <= take ? difference[33:0] : radicand[33:0];
            bit_count <= bit_count - 6'd1;
        end else begin
            divide <= first_bit ? 32'd0 : 32'h40000000;
            pair <= {1'b0, first_bit};
            remainder <= 34'd0;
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
