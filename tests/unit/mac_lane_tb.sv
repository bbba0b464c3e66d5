// ===========================================================================
// mac_lane_tb.sv    MAC lane bench against the model
// ===========================================================================

`timescale 1ps / 1ps

module mac_lane_tb;

    localparam integer SLOTS = 6858;

    reg clk = 1'b0;

    always #500 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg  [23:0] basis = 24'd0;
    reg  [45:0] coef_word = 46'd0;
    reg         acc_enable = 1'b0;
    reg         acc_first = 1'b0;
    wire [31:0] acc_i;
    wire [31:0] acc_q;

    mac_lane u_dut (
        .clk        (clk),
        .basis      (basis),
        .coef_word  (coef_word),
        .acc_enable (acc_enable),
        .acc_first  (acc_first),
        .acc_i      (acc_i),
        .acc_q      (acc_q)
    );

    // ------------------------------------------------------------------------
    // Slots, as the schedule presents them
    // ------------------------------------------------------------------------

    reg [135:0] slots [0:SLOTS-1];

    integer errors = 0;
    integer checks = 0;
    integer cycle;
    reg [135:0] word;

    initial begin
        $readmemh("tests/cases/unit_mac_lane/slots.hex", slots);
        for (cycle = 0; cycle < SLOTS + 8; cycle = cycle + 1) begin
            @(negedge clk);

            // Accumulator one cycle after the last slot's add
            if (cycle >= 6 && cycle - 6 < SLOTS) begin
                word = slots[cycle - 6];
                if (word[64]) begin
                    checks = checks + 1;
                    if ({acc_i, acc_q} !== word[63:0]) begin
                        errors = errors + 1;
                        if (errors < 20) begin
                            $display("slot %0d: acc %016x, expected %016x", cycle - 6, {acc_i, acc_q}, word[63:0]);
                        end
                    end
                end
            end

            // Words two cycles after the read, add five cycles after it
            basis = (cycle >= 2 && cycle - 2 < SLOTS) ? slots[cycle - 2][88:65] : 24'd0;
            coef_word = (cycle >= 2 && cycle - 2 < SLOTS) ? slots[cycle - 2][134:89] : 46'd0;
            acc_enable = (cycle >= 5 && cycle - 5 < SLOTS);
            acc_first = acc_enable ? slots[cycle - 5][135] : 1'b0;
        end

        $display("estimates checked %0d", checks);
        if (checks != 600) begin
            errors = errors + 1;
            $display("TOO FEW checks");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "mac_lane_tb failed");
        end
    end

endmodule
