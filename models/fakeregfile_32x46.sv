// ===========================================================================
// fakeregfile_32x46.sv    Model of the 32x46 two-port register file
// ===========================================================================

module fakeregfile_32x46 (
    input              rclk,
    input              ren_in,
    input       [4:0]  raddr_in,
    output reg  [45:0] rdata_out,
    input              wclk,
    input              wen_in,
    input       [4:0]  waddr_in,
    input       [45:0] wdata_in,
    input       [45:0] wmask_in
);

    reg [45:0] mem [0:31];

    integer bit_index;

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
                if (wmask_in[bit_index]) begin
                    mem[waddr_in][bit_index] <= wdata_in[bit_index];
                end
            end
        end
    end

    // Read
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule
