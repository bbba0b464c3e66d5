// ===========================================================================
// rx_path_tb.sv    Receive path bench: queue rules and latency
// ===========================================================================

`timescale 1ps / 1ps

module rx_path_tb;

    localparam integer CYCLES = 80000;
    localparam integer PERIOD = 12;

    reg clk = 1'b0;

    always #500 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg          rst = 1'b1;
    reg          restart = 1'b0;
    reg          enable = 1'b0;
    reg          rx_valid = 1'b0;
    reg  [27:0]  rx_data = 28'd0;
    reg  [255:0] acc = 256'd0;
    reg          sum_strobe = 1'b0;
    reg          push = 1'b0;
    reg  [15:0]  push_tag = 16'd0;
    wire         can_valid;
    wire [27:0]  can_data;
    wire         rxs_valid;
    wire [15:0]  rxs_num;
    wire [27:0]  rxs_data;
    wire         err_valid;
    wire [15:0]  err_num;
    wire [27:0]  err_data;
    wire         rx_overrun;
    wire         late;
    wire         queue_overflow;

    // Numbering from transmit sample 0 is a rule of the top level, so the
    // unit sees transmit sample 0 as taken.
    rx_path #(
        .PERIOD (PERIOD)
    ) u_dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .init           (1'b0),
        .enable         (enable),
        .restart        (restart),
        .tx_numbering   (1'b1),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .can_valid      (can_valid),
        .can_data       (can_data),
        .acc            (acc),
        .sum_strobe     (sum_strobe),
        .push           (push),
        .push_tag       (push_tag),
        .rxs_valid      (rxs_valid),
        .rxs_num        (rxs_num),
        .rxs_data       (rxs_data),
        .err_valid      (err_valid),
        .err_num        (err_num),
        .err_data       (err_data),
        .rx_overrun     (rx_overrun),
        .late           (late),
        .queue_overflow (queue_overflow)
    );

    // ------------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------------

    reg [307:0] stimulus [0:CYCLES-1];
    reg [123:0] expected [0:CYCLES-1];

    integer errors = 0;
    integer outputs = 0;
    integer lates = 0;
    integer overflows = 0;
    integer cancelled = 0;
    integer cycle;
    reg [307:0] word;
    reg [123:0] want;

    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            stimulus[cycle] = 308'd0;
            expected[cycle] = 124'd0;
        end
        $readmemh("tests/cases/unit_rx_path/stimulus.hex", stimulus);
        $readmemh("tests/cases/unit_rx_path/expected.hex", expected);
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (cycle = 0; cycle < CYCLES + 1; cycle = cycle + 1) begin
            @(negedge clk);

            // Outputs after edge cycle - 1
            if (cycle > 0) begin
                want = expected[cycle - 1];
                if (can_valid !== want[121] || (want[121] && can_data !== want[120:93])) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("edge %0d: can %b %07x, expected %b %07x", cycle - 1, can_valid, can_data, want[121], want[120:93]);
                    end
                end
                if (rxs_valid !== want[92] || (want[92] && {rxs_num, rxs_data} !== want[91:48])) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("edge %0d: rxs %b %04x %07x, expected %b %011x", cycle - 1, rxs_valid, rxs_num, rxs_data, want[92], want[91:48]);
                    end
                end
                if (err_valid !== want[47] || (want[47] && {err_num, err_data} !== want[46:3])) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("edge %0d: err %b %04x %07x, expected %b %011x", cycle - 1, err_valid, err_num, err_data, want[47], want[46:3]);
                    end
                end
                if ({late, rx_overrun, queue_overflow} !== want[2:0]) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("edge %0d: late %b overrun %b overflow %b, expected %03b", cycle - 1, late, rx_overrun, queue_overflow, want[2:0]);
                    end
                end
                outputs = outputs + want[121];
                lates = lates + want[2];
                overflows = overflows + want[0];
                cancelled = cancelled + want[47];
            end

            // Inputs for edge cycle
            word = (cycle < CYCLES) ? stimulus[cycle] : 308'd0;
            restart = word[304];
            enable = enable ^ word[303];
            rx_valid = word[302];
            rx_data = word[301:274];
            sum_strobe = word[273];
            acc = word[272:17];
            push = word[16];
            push_tag = word[15:0];
        end

        $display("outputs %0d, cancelled %0d, late %0d, overflows %0d", outputs, cancelled, lates, overflows);
        if (outputs < 3000 || cancelled < 2000 || lates < 100 || overflows < 100) begin
            errors = errors + 1;
            $display("TOO FEW checks");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "rx_path_tb failed");
        end
    end

endmodule
