// ===========================================================================
// gram_engine_tb.sv    Unit bench of the Gram engine
// ===========================================================================

module gram_engine_tb #(
    parameter TAPS = 32
);

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          start = 1'b0;
    reg          mode = 1'b0;
    wire         done;
    wire         capture_ce;
    wire         capture_we;
    wire [7:0]   capture_addr;
    wire [127:0] capture_wdata;
    wire [127:0] capture_rdata;
    reg  [31:0]  t21 = 32'd0;
    reg  [31:0]  t31 = 32'd0;
    reg  [31:0]  t32 = 32'd0;
    wire [127:0] solver_ram_rdata;

    gram_engine #(
        .LINEAR_TAPS (TAPS)
    ) u_dut (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (1'b0),
        .start             (start),
        .mode              (mode),
        .done              (done),
        .capture_ce        (capture_ce),
        .capture_we        (capture_we),
        .capture_addr      (capture_addr),
        .capture_wdata     (capture_wdata),
        .capture_rdata     (capture_rdata),
        .t21               (t21),
        .t31               (t31),
        .t32               (t32),
        .solver_ram_ce     (1'b0),
        .solver_ram_we     (1'b0),
        .solver_ram_select (2'd0),
        .solver_ram_addr   (8'd0),
        .solver_ram_wdata  (128'd0),
        .solver_ram_rdata  (solver_ram_rdata)
    );

    sram_256x128 u_capture (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (capture_ce),
        .we      (capture_we),
        .addr    (capture_addr),
        .wdata   (capture_wdata),
        .rdata   (capture_rdata)
    );

    always #1 clk = ~clk;

    reg [127:0] expect_words [0:255];
    integer     errors = 0;
    integer     cycles;
    integer     decor_cycles = 0;
    integer     decor_end = 0;
    integer     gram_cycles = 0;
    integer     covariance_cycles = 0;
    integer     m;
    integer     a;
    integer     value;
    reg [127:0] got;
    string      case_dir;
    string      line;
    string      key;
    integer     file;

    // First cycle out of the decorrelation
    always @(posedge clk) begin
        if (start && mode && u_dut.state == 4'd2 && decor_end == 0) decor_end = cycles;
    end

    task automatic run_phase(input bit run_mode, output integer used);
        begin
            mode <= run_mode;
            start <= 1'b1;
            cycles = 0;
            while (!done && cycles < 200000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            used = cycles;
            if (!done) begin
                $display("no done in mode %0d", run_mode);
                errors = errors + 1;
            end
            @(posedge clk);
            start <= 1'b0;
            repeat (3) @(posedge clk);
        end
    endtask

    function automatic [127:0] gram_word(input integer index);
        begin
            case (index / 256)
                0: gram_word = u_dut.u_gram_ram[0].u_macro.mem[index % 256];
                1: gram_word = u_dut.u_gram_ram[1].u_macro.mem[index % 256];
                default: gram_word = u_dut.u_gram_ram[2].u_macro.mem[index % 256];
            endcase
        end
    endfunction

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/unit_gram_engine/window_t32";
        end
        file = $fopen({case_dir, "/case.txt"}, "r");
        if (file == 0) begin
            $display("cannot open %s/case.txt", case_dir);
            $display("UNIT FAIL");
            $fatal(1, "case missing");
        end
        while ($fgets(line, file) != 0) begin
            if (line.len() == 0 || line.substr(0, 0) == "#") continue;
            void'($sscanf(line, "%s", key));
            if (key == "taps") begin
                void'($sscanf(line, "%s %d", key, value));
                if (value != TAPS) begin
                    $display("case is for %0d taps, bench built for %0d", value, TAPS);
                    errors = errors + 1;
                end
            end else if (key == "transform") begin
                void'($sscanf(line, "%s %h %h %h", key, t21, t31, t32));
            end
        end
        $fclose(file);

        $readmemh({case_dir, "/capture.hex"}, u_capture.u_macro.mem);
        for (a = 0; a < 256; a = a + 1) begin
            u_dut.u_gram_ram[0].u_macro.mem[a] = 128'd0;
            u_dut.u_gram_ram[1].u_macro.mem[a] = 128'd0;
            u_dut.u_gram_ram[2].u_macro.mem[a] = 128'd0;
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // Order covariance
        run_phase(1'b0, covariance_cycles);
        $readmemh({case_dir, "/covariance.hex"}, expect_words);
        for (a = 0; a < 4; a = a + 1) begin
            got = gram_word(a);
            if (got !== expect_words[a]) begin
                errors = errors + 1;
                $display("covariance word %0d: %h expected %h", a, got, expect_words[a]);
            end
        end

        // Decorrelation and Gram
        run_phase(1'b1, gram_cycles);
        $readmemh({case_dir, "/phi.hex"}, expect_words);
        for (a = 0; a < 256; a = a + 1) begin
            if (u_capture.u_macro.mem[a] !== expect_words[a]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("phi word %0d: %h expected %h", a, u_capture.u_macro.mem[a], expect_words[a]);
                end
            end
        end
        for (m = 0; m < 3; m = m + 1) begin
            $readmemh($sformatf("%s/gram%0d.hex", case_dir, m), expect_words);
            for (a = 0; a < 256; a = a + 1) begin
                got = gram_word(256 * m + a);
                if (got !== expect_words[a]) begin
                    errors = errors + 1;
                    if (errors <= 20) begin
                        $display("gram word %0d: %h expected %h", 256 * m + a, got, expect_words[a]);
                    end
                end
            end
        end

        $display("case %s: covariance %0d cycles, decorrelation %0d cycles, Gram %0d cycles, %0d errors",
                 case_dir, covariance_cycles, decor_end, gram_cycles - decor_end, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "Gram engine mismatch");
        end
    end

endmodule
