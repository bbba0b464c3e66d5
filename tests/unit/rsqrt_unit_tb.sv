// ===========================================================================
// rsqrt_unit_tb.sv    Unit bench of the reciprocal square root
// ===========================================================================

module rsqrt_unit_tb;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         start = 1'b0;
    reg  [60:0] value = 61'd0;
    wire        done;
    wire [31:0] mantissa;
    wire [4:0]  shift;

    rsqrt_unit u_dut (
        .clk           (clk),
        .rst           (rst),
        .start         (start),
        .value         (value),
        .load          (1'b0),
        .load_mantissa (32'd0),
        .load_shift    (5'd0),
        .done          (done),
        .mantissa      (mantissa),
        .shift         (shift)
    );

    always #1 clk = ~clk;

    integer     file;
    integer     fields;
    integer     checked = 0;
    integer     errors = 0;
    integer     cycles;
    integer     worst = 0;
    reg [63:0]  d_in;
    reg [31:0]  r_expect;
    reg [7:0]   k_expect;
    string      line;
    string      path;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/unit_rsqrt_unit/vectors.txt";
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("cannot open %s", path);
            $display("UNIT FAIL");
            $fatal(1, "vector file missing");
        end

        repeat (3) @(posedge clk);
        rst <= 1'b0;

        while (!$feof(file)) begin
            if ($fgets(line, file) == 0) break;
            fields = $sscanf(line, "%h %h %h", d_in, r_expect, k_expect);
            if (fields != 3) continue;

            @(posedge clk);
            value <= d_in[60:0];
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            cycles = 1;
            while (!done) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (cycles > worst) worst = cycles;
            checked = checked + 1;
            if (mantissa !== r_expect || shift !== k_expect[4:0]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("d=%h got r=%h k=%h expected r=%h k=%h",
                             d_in, mantissa, shift, r_expect, k_expect[4:0]);
                end
            end
        end
        $fclose(file);

        $display("rsqrt vectors %0d, errors %0d, longest %0d cycles", checked, errors, worst);
        if (errors == 0 && checked > 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "rsqrt mismatch");
        end
    end

endmodule
