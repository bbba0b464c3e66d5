// ===========================================================================
// chol_solver_tb.sv    Unit bench of the Cholesky solver
// ===========================================================================

module chol_solver_tb #(
    parameter TAPS = 32
);

    localparam integer N = TAPS + 16;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          start = 1'b0;
    reg          mode = 1'b0;
    reg  [30:0]  dload = 31'd0;
    reg          drop_enable = 1'b0;
    reg          active_page = 1'b0;
    wire         done;
    wire         pivot_fail;
    wire         ram_ce;
    wire         ram_we;
    wire [1:0]   ram_select;
    wire [7:0]   ram_addr;
    wire [127:0] ram_wdata;
    wire [127:0] ram_rdata;
    wire [31:0]  new_t21;
    wire [31:0]  new_t31;
    wire [31:0]  new_t32;
    wire         cw_valid;
    wire [1:0]   cw_lane;
    wire [4:0]   cw_addr;
    wire [45:0]  cw_data;
    wire [15:0]  drop_mask;

    chol_solver #(
        .LINEAR_TAPS (TAPS)
    ) u_dut (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .mode        (mode),
        .done        (done),
        .pivot_fail  (pivot_fail),
        .dload       (dload),
        .drop_enable (drop_enable),
        .active_page (active_page),
        .ram_ce      (ram_ce),
        .ram_we      (ram_we),
        .ram_select  (ram_select),
        .ram_addr    (ram_addr),
        .ram_wdata   (ram_wdata),
        .ram_rdata   (ram_rdata),
        .new_t21     (new_t21),
        .new_t31     (new_t31),
        .new_t32     (new_t32),
        .cw_valid    (cw_valid),
        .cw_lane     (cw_lane),
        .cw_addr     (cw_addr),
        .cw_data     (cw_data),
        .drop_mask   (drop_mask)
    );

    // Three Gram memories with the read select delayed like the Gram engine
    wire [127:0] rdata0, rdata1, rdata2;
    reg  [1:0]   select_d1, select_d2;

    sram_256x128 u_ram0 (.clk(clk), .scan_en(1'b0), .ce(ram_ce && ram_select == 2'd0), .we(ram_we), .addr(ram_addr), .wdata(ram_wdata), .rdata(rdata0));
    sram_256x128 u_ram1 (.clk(clk), .scan_en(1'b0), .ce(ram_ce && ram_select == 2'd1), .we(ram_we), .addr(ram_addr), .wdata(ram_wdata), .rdata(rdata1));
    sram_256x128 u_ram2 (.clk(clk), .scan_en(1'b0), .ce(ram_ce && ram_select == 2'd2), .we(ram_we), .addr(ram_addr), .wdata(ram_wdata), .rdata(rdata2));

    always @(posedge clk) begin
        select_d1 <= ram_select;
        select_d2 <= select_d1;
    end

    assign ram_rdata = (select_d2 == 2'd0) ? rdata0 : (select_d2 == 2'd1) ? rdata1 : rdata2;

    always #1 clk = ~clk;

    // Expected results
    reg [127:0] expect_words [0:767];
    reg [127:0] image [0:255];
    reg [45:0]  cw_expect [0:63];
    reg [45:0]  cw_seen [0:63];
    reg         cw_hit [0:63];
    integer     expect_fail = 0;
    integer     expect_column = 0;
    reg [31:0]  t21_expect, t31_expect, t32_expect;
    integer     has_transform = 0;
    reg  [15:0] mask_expect = 16'd0;
    integer     has_mask = 0;
    integer     order_expect = 0;
    integer     has_order = 0;
    integer     preset = 0;
    integer     errors = 0;
    integer     cycles = 0;
    integer     cw_count = 0;
    integer     cw_expected_count = 0;
    string      case_dir;
    string      line;
    string      key;
    integer     file;
    integer     value;
    integer     lane;
    integer     address;
    reg [63:0]  word;
    integer     index;
    integer     m;
    integer     a;

    // Phase boundaries from the controller state
    integer     forward_at = 0;
    integer     backward_at = 0;

    always @(posedge clk) begin
        if (start && u_dut.job == 3'd2 && forward_at == 0) forward_at = cycles;
        if (start && u_dut.job == 3'd3 && backward_at == 0) backward_at = cycles;
    end

    // Coefficient writes, checked by slot
    always @(posedge clk) begin
        if (cw_valid) begin
            index = (cw_addr[3:0] * 4) + cw_lane;
            if (cw_addr[4] == active_page) begin
                $display("coefficient write to the active page, slot %0d", index);
                errors = errors + 1;
            end
            cw_seen[index] = cw_data;
            cw_hit[index] = 1'b1;
            cw_count = cw_count + 1;
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            case_dir = "tests/cases/unit_chol_solver/nxn_t32";
        end
        for (index = 0; index < 64; index = index + 1) begin
            cw_hit[index] = 1'b0;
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
            if (key == "mode") begin
                void'($sscanf(line, "%s %d", key, value));
                mode = value[0];
            end else if (key == "taps") begin
                void'($sscanf(line, "%s %d", key, value));
                if (value != TAPS) begin
                    $display("case is for %0d taps, bench built for %0d", value, TAPS);
                    errors = errors + 1;
                end
            end else if (key == "dload") begin
                void'($sscanf(line, "%s %d", key, value));
                dload = value[30:0];
            end else if (key == "drop") begin
                void'($sscanf(line, "%s %d", key, value));
                drop_enable = value[0];
            end else if (key == "mask") begin
                void'($sscanf(line, "%s %h", key, mask_expect));
                has_mask = 1;
            end else if (key == "preset") begin
                void'($sscanf(line, "%s %d", key, preset));
            end else if (key == "orders") begin
                void'($sscanf(line, "%s %d", key, order_expect));
                has_order = 1;
            end else if (key == "page") begin
                void'($sscanf(line, "%s %d", key, value));
                active_page = value[0];
            end else if (key == "fail") begin
                void'($sscanf(line, "%s %d", key, expect_fail));
            end else if (key == "column") begin
                void'($sscanf(line, "%s %d", key, expect_column));
            end else if (key == "cw") begin
                void'($sscanf(line, "%s %d %d %h", key, lane, address, word));
                cw_expect[(address % 16) * 4 + lane] = word[45:0];
                cw_expected_count = cw_expected_count + 1;
            end else if (key == "transform") begin
                void'($sscanf(line, "%s %h %h %h", key, t21_expect, t31_expect, t32_expect));
                has_transform = 1;
            end
        end
        $fclose(file);

        $readmemh({case_dir, "/mem0.hex"}, u_ram0.u_macro.mem);
        $readmemh({case_dir, "/mem1.hex"}, u_ram1.u_macro.mem);
        $readmemh({case_dir, "/mem2.hex"}, u_ram2.u_macro.mem);
        if (expect_fail == 0) begin
            for (m = 0; m < 3; m = m + 1) begin
                $readmemh($sformatf("%s/expect%0d.hex", case_dir, m), image);
                for (a = 0; a < 256; a = a + 1) begin
                    expect_words[256 * m + a] = image[a];
                end
            end
        end

        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // Orders dropped by an earlier 3x3 of the same retrain
        u_dut.order_drop = preset[1:0];
        @(posedge clk);
        start <= 1'b1;
        while (!done && cycles < 400000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        if (!done) begin
            $display("no done after %0d cycles", cycles);
            errors = errors + 1;
        end
        if (pivot_fail !== (expect_fail != 0)) begin
            $display("pivot_fail %b, expected %0d", pivot_fail, expect_fail);
            errors = errors + 1;
        end
        repeat (3) @(posedge clk);
        start <= 1'b0;
        repeat (3) @(posedge clk);

        if (expect_fail == 0) begin
            for (a = 0; a < 768; a = a + 1) begin
                if (a < 256) word = 0;
                image[0] = (a < 256) ? u_ram0.u_macro.mem[a] : (a < 512) ? u_ram1.u_macro.mem[a - 256]
                         : u_ram2.u_macro.mem[a - 512];
                if (image[0] !== expect_words[a]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("word %0d: %h expected %h", a, image[0], expect_words[a]);
                    end
                end
            end
            if (mode) begin
                if (cw_count != N || cw_expected_count != N) begin
                    $display("coefficient writes %0d, expected %0d", cw_count, cw_expected_count);
                    errors = errors + 1;
                end
                for (index = 0; index < N; index = index + 1) begin
                    if (!cw_hit[index] || cw_seen[index] !== cw_expect[index]) begin
                        errors = errors + 1;
                        if (errors <= 20) begin
                            $display("coefficient %0d: %h expected %h", index, cw_seen[index], cw_expect[index]);
                        end
                    end
                end
            end
            if (has_transform) begin
                if (new_t21 !== t21_expect || new_t31 !== t31_expect || new_t32 !== t32_expect) begin
                    $display("transform %h %h %h expected %h %h %h", new_t21, new_t31, new_t32,
                             t21_expect, t31_expect, t32_expect);
                    errors = errors + 1;
                end
            end
        end else if (cw_count != 0) begin
            $display("coefficient writes after a pivot failure");
            errors = errors + 1;
        end

        if (has_mask && drop_mask !== mask_expect) begin
            $display("drop mask %h, expected %h", drop_mask, mask_expect);
            errors = errors + 1;
        end
        if (has_order && u_dut.order_drop !== order_expect[1:0]) begin
            $display("dropped orders %b, expected %0d", u_dut.order_drop, order_expect);
            errors = errors + 1;
        end

        $display("case %s: %0d cycles, %0d errors", case_dir, cycles, errors);
        if (forward_at != 0) begin
            $display("phases: factor %0d, forward %0d, back and write %0d cycles",
                     forward_at, backward_at - forward_at, cycles - backward_at);
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "solver mismatch");
        end
    end

endmodule
