// ===========================================================================
// lms_update_tb.sv    LMS update bench against the model
// ===========================================================================

`timescale 1ps / 1ps

module lms_update_tb;

    localparam integer CYCLES = 20000;

    reg clk = 1'b0;

    always #500 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          rst = 1'b1;
    reg          restart = 1'b0;
    reg          err_valid = 1'b0;
    reg  [15:0]  err_num = 16'd0;
    reg  [27:0]  err_data = 28'd0;
    reg          decide = 1'b0;
    reg  [15:0]  decide_num = 16'd0;
    reg          decide_lms_en = 1'b0;
    reg  [14:0]  decide_step = 15'd0;
    reg          decide_block = 1'b0;
    reg          lms_valid = 1'b0;
    reg  [3:0]   lms_slot = 4'd0;
    reg  [1:0]   lms_lane = 2'd0;
    reg  [23:0]  regressor = 24'd0;
    reg          old_valid = 1'b0;
    reg  [3:0]   old_slot = 4'd0;
    reg          old_page = 1'b0;
    reg  [1:0]   old_lane = 2'd0;
    reg  [183:0] bank_rdata = 184'd0;
    wire [3:0]   write_enable;
    wire [4:0]   write_addr;
    wire [45:0]  write_data;

    lms_update #(
        .LINEAR_TAPS (32)
    ) u_dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .restart       (restart),
        .err_valid     (err_valid),
        .err_num       (err_num),
        .err_data      (err_data),
        .decide        (decide),
        .decide_num    (decide_num),
        .decide_lms_en (decide_lms_en),
        .decide_step   (decide_step),
        .decide_block  (decide_block),
        .decide_enabled (1'b1),
        .lms_valid     (lms_valid),
        .lms_slot      (lms_slot),
        .lms_lane      (lms_lane),
        .regressor     (regressor),
        .old_valid     (old_valid),
        .old_slot      (old_slot),
        .old_page      (old_page),
        .old_lane      (old_lane),
        .bank_rdata    (bank_rdata),
        .write_enable  (write_enable),
        .write_addr    (write_addr),
        .write_data    (write_data)
    );

    // ------------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------------

    reg [303:0] stimulus [0:CYCLES-1];
    reg [55:0]  expected [0:CYCLES-1];

    integer errors = 0;
    integer writes = 0;
    integer cycle;
    reg [303:0] word;
    reg [55:0]  want;

    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            stimulus[cycle] = 304'd0;
            expected[cycle] = 56'd0;
        end
        $readmemh("tests/cases/unit_lms_update/stimulus.hex", stimulus);
        $readmemh("tests/cases/unit_lms_update/expected.hex", expected);
        repeat (3) @(negedge clk);
        rst = 1'b0;
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
        for (cycle = 0; cycle < CYCLES + 1; cycle = cycle + 1) begin
            @(negedge clk);

            // Write presented after edge cycle - 1
            if (cycle > 0) begin
                want = expected[cycle - 1];
                if (write_enable !== want[54:51] || (want[54:51] != 4'd0 && {write_addr, write_data} !== want[50:0])) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("edge %0d: write %b %02x %012x, expected %b %02x %012x", cycle - 1,
                                 write_enable, write_addr, write_data, want[54:51], want[50:46], want[45:0]);
                    end
                end
                writes = writes + (want[54:51] != 4'd0);
            end

            // Inputs for edge cycle
            word = (cycle < CYCLES) ? stimulus[cycle] : 304'd0;
            err_valid = word[301];
            err_num = word[300:285];
            err_data = word[284:257];
            decide = word[256];
            decide_num = word[255:240];
            decide_lms_en = word[239];
            decide_step = word[238:224];
            decide_block = word[223];
            lms_valid = word[222];
            lms_slot = word[221:218];
            lms_lane = word[217:216];
            regressor = word[215:192];
            old_valid = word[191];
            old_slot = word[190:187];
            old_page = word[186];
            old_lane = word[185:184];
            bank_rdata = word[183:0];
        end

        $display("coefficient writes checked %0d", writes);
        if (writes < 10000) begin
            errors = errors + 1;
            $display("TOO FEW checks");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "lms_update_tb failed");
        end
    end

endmodule
