// ===========================================================================
// ref_align_tb.sv    Reference alignment bench: acceptance and references
// ===========================================================================

`timescale 1ps / 1ps

module ref_align_tb;

    localparam integer CYCLES = 70000;
    localparam integer PERIOD = 12;

    reg clk = 1'b0;

    always #500 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         rst = 1'b1;
    reg         init = 1'b0;
    reg  [7:0]  init_addr = 8'd0;
    reg         enable = 1'b0;
    reg         restart = 1'b0;
    reg  [7:0]  delay = 8'd3;
    reg         lms_en = 1'b0;
    reg  [14:0] step = 15'd0;
    reg         armed = 1'b0;
    reg         tx_valid = 1'b0;
    reg  [23:0] tx_data = 24'd0;
    reg         tx_train = 1'b0;
    wire        tx_overrun;
    wire        est_start;
    wire [15:0] est_num;
    wire        est_mark;
    wire [23:0] est_x;
    wire        est_lms_en;
    wire [14:0] est_step;
    wire        train_start;

    ref_align #(
        .PERIOD (PERIOD)
    ) u_dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .init        (init),
        .init_addr   (init_addr),
        .enable      (enable),
        .restart     (restart),
        .delay       (delay),
        .lms_en      (lms_en),
        .step        (step),
        .armed       (armed),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .tx_train    (tx_train),
        .tx_overrun  (tx_overrun),
        .est_start   (est_start),
        .est_num     (est_num),
        .est_mark    (est_mark),
        .est_x       (est_x),
        .est_lms_en  (est_lms_en),
        .est_step    (est_step),
        .train_start (train_start)
    );

    // ------------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------------

    reg [63:0] stimulus [0:CYCLES-1];
    reg [59:0] expected [0:CYCLES-1];

    integer errors = 0;
    integer starts = 0;
    integer overruns = 0;
    integer negatives = 0;
    integer cycle;
    reg [63:0] word;
    reg [59:0] want;
    reg [59:0] seen;

    initial begin
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            stimulus[cycle] = 64'd0;
            expected[cycle] = 60'd0;
        end
        $readmemh("tests/cases/unit_ref_align/stimulus.hex", stimulus);
        $readmemh("tests/cases/unit_ref_align/expected.hex", expected);
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (cycle = 0; cycle < CYCLES + 1; cycle = cycle + 1) begin
            @(negedge clk);

            // Outputs after edge cycle - 1
            if (cycle > 0) begin
                want = expected[cycle - 1];
                seen = {est_start, est_num, est_mark, est_x, est_lms_en, est_step, train_start, tx_overrun};
                if (est_start !== want[59] || {train_start, tx_overrun} !== want[1:0]
                        || (want[59] && seen[58:2] !== want[58:2])) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("edge %0d: %015x, expected %015x", cycle - 1, seen, want);
                    end
                end
                starts = starts + want[59];
                overruns = overruns + want[0];
                negatives = negatives + (want[59] && want[42:18] == 25'd0);
            end

            // Inputs for edge cycle
            word = (cycle < CYCLES) ? stimulus[cycle] : 64'd0;
            if (init) begin
                init_addr = init_addr + 8'd1;
            end
            restart = word[60];
            enable = enable ^ word[59];
            if (word[60]) begin
                delay = word[58:51];
            end
            init = word[50];
            tx_valid = word[49];
            tx_train = word[48];
            tx_data = word[47:24];
            if (word[61]) begin
                armed = word[23];
                lms_en = word[22];
                step = word[21:7];
            end
        end

        $display("estimate starts checked %0d, overruns %0d, zero references %0d", starts, overruns, negatives);
        if (starts < 4000 || overruns < 100 || negatives < 200) begin
            errors = errors + 1;
            $display("TOO FEW checks");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "ref_align_tb failed");
        end
    end

endmodule
