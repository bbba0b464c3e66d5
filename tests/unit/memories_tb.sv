// ===========================================================================
// memories_tb.sv    Unit testbench of the macro models and wrappers
// ===========================================================================

`timescale 1ns / 1ps

module memories_tb;

    localparam integer CYCLES = 6000;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    integer errors = 0;
    integer checks = 0;
    integer cycle;
    integer index;

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    reg          narrow_ce = 1'b0;
    reg          narrow_we = 1'b0;
    reg  [7:0]   narrow_addr = 8'd0;
    reg  [31:0]  narrow_wdata = 32'd0;
    wire [31:0]  narrow_rdata;

    reg          wide_ce = 1'b0;
    reg          wide_we = 1'b0;
    reg  [7:0]   wide_addr = 8'd0;
    reg  [127:0] wide_wdata = 128'd0;
    wire [127:0] wide_rdata;

    reg          bank_ren = 1'b0;
    reg  [4:0]   bank_raddr = 5'd0;
    reg          bank_wen = 1'b0;
    reg  [4:0]   bank_waddr = 5'd0;
    reg  [45:0]  bank_wdata = 46'd0;
    wire [45:0]  bank_rdata;

    reg          file_ren = 1'b0;
    reg  [4:0]   file_raddr = 5'd0;
    reg          file_wen = 1'b0;
    reg  [4:0]   file_waddr = 5'd0;
    reg  [45:0]  file_wdata = 46'd0;
    reg  [45:0]  file_wmask = 46'd0;
    wire [45:0]  file_rdata;

    reg          gate_enable = 1'b0;
    reg          gate_scan = 1'b0;
    wire         gated_clk;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (gate_enable),
        .scan_en (gate_scan),
        .gclk    (gated_clk)
    );

    sram_256x32 u_narrow (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (narrow_ce),
        .we      (narrow_we),
        .addr    (narrow_addr),
        .wdata   (narrow_wdata),
        .rdata   (narrow_rdata)
    );

    sram_256x128 u_wide (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (wide_ce),
        .we      (wide_we),
        .addr    (wide_addr),
        .wdata   (wide_wdata),
        .rdata   (wide_rdata)
    );

    coef_bank u_bank (
        .clk     (clk),
        .scan_en (1'b0),
        .ren     (bank_ren),
        .raddr   (bank_raddr),
        .rdata   (bank_rdata),
        .wen     (bank_wen),
        .waddr   (bank_waddr),
        .wdata   (bank_wdata)
    );

    fakeregfile_32x46 u_file (
        .rclk      (clk),
        .ren_in    (file_ren),
        .raddr_in  (file_raddr),
        .rdata_out (file_rdata),
        .wclk      (clk),
        .wen_in    (file_wen),
        .waddr_in  (file_waddr),
        .wdata_in  (file_wdata),
        .wmask_in  (file_wmask)
    );

    // ------------------------------------------------------------------------
    // Reference contents
    // ------------------------------------------------------------------------

    // Each word carries a mask of the bits that were ever written, so that
    // the undefined power-up content is never compared.
    reg [31:0]  narrow_ref [0:255];
    reg [31:0]  narrow_known [0:255];
    reg [127:0] wide_ref [0:255];
    reg [127:0] wide_known [0:255];
    reg [45:0]  bank_ref [0:31];
    reg [45:0]  bank_known [0:31];
    reg [45:0]  file_ref [0:31];
    reg [45:0]  file_known [0:31];

    initial begin
        for (index = 0; index < 256; index = index + 1) begin
            narrow_known[index] = 32'd0;
            wide_known[index] = 128'd0;
        end
        for (index = 0; index < 32; index = index + 1) begin
            bank_known[index] = 46'd0;
            file_known[index] = 46'd0;
        end
    end

    // Expected macro outputs after an edge and wrapper outputs one edge later
    reg [31:0]  narrow_macro_exp = 32'd0;
    reg [31:0]  narrow_macro_mask = 32'd0;
    reg [31:0]  narrow_exp = 32'd0;
    reg [31:0]  narrow_mask = 32'd0;
    reg [127:0] wide_macro_exp = 128'd0;
    reg [127:0] wide_macro_mask = 128'd0;
    reg [127:0] wide_exp = 128'd0;
    reg [127:0] wide_mask = 128'd0;
    reg [45:0]  bank_macro_exp = 46'd0;
    reg [45:0]  bank_macro_mask = 46'd0;
    reg [45:0]  bank_exp = 46'd0;
    reg [45:0]  bank_mask = 46'd0;
    reg [45:0]  file_exp = 46'd0;
    reg [45:0]  file_mask = 46'd0;

    // Coverage of the access cases
    integer read_after_write = 0;
    integer read_during_write = 0;
    integer bank_same_address = 0;
    integer partial_masks = 0;
    integer held_reads = 0;
    reg     narrow_last_write = 1'b0;
    reg [7:0] narrow_last_addr = 8'd0;

    always @(posedge clk) begin
        // Wrapper stage
        narrow_exp = narrow_macro_exp;
        narrow_mask = narrow_macro_mask;
        wide_exp = wide_macro_exp;
        wide_mask = wide_macro_mask;
        bank_exp = bank_macro_exp;
        bank_mask = bank_macro_mask;

        // Narrow memory
        if (narrow_ce) begin
            narrow_macro_exp = narrow_ref[narrow_addr];
            narrow_macro_mask = narrow_known[narrow_addr];
            if (!narrow_we && narrow_last_write && narrow_last_addr == narrow_addr) begin
                read_after_write = read_after_write + 1;
            end
            if (narrow_we && narrow_known[narrow_addr] == 32'hFFFF_FFFF) begin
                read_during_write = read_during_write + 1;
            end
            if (narrow_we) begin
                narrow_ref[narrow_addr] = narrow_wdata;
                narrow_known[narrow_addr] = 32'hFFFF_FFFF;
            end
            narrow_last_write = narrow_we;
            narrow_last_addr = narrow_addr;
        end else begin
            held_reads = held_reads + 1;
        end

        // Wide memory
        if (wide_ce) begin
            wide_macro_exp = wide_ref[wide_addr];
            wide_macro_mask = wide_known[wide_addr];
            if (wide_we) begin
                wide_ref[wide_addr] = wide_wdata;
                wide_known[wide_addr] = {128{1'b1}};
            end
        end

        // Coefficient bank, read before write
        if (bank_ren) begin
            bank_macro_exp = bank_ref[bank_raddr];
            bank_macro_mask = bank_known[bank_raddr];
        end
        if (bank_ren && bank_wen && bank_raddr == bank_waddr && bank_known[bank_raddr] == {46{1'b1}}) begin
            bank_same_address = bank_same_address + 1;
        end
        if (bank_wen) begin
            bank_ref[bank_waddr] = bank_wdata;
            bank_known[bank_waddr] = {46{1'b1}};
        end

        // Register file macro alone, masked write
        if (file_ren) begin
            file_exp = file_ref[file_raddr];
            file_mask = file_known[file_raddr];
        end
        if (file_wen) begin
            file_ref[file_waddr] = (file_ref[file_waddr] & ~file_wmask) | (file_wdata & file_wmask);
            file_known[file_waddr] = file_known[file_waddr] | file_wmask;
            if (file_wmask != {46{1'b1}} && file_wmask != 46'd0 && file_known[file_waddr] == {46{1'b1}}) begin
                partial_masks = partial_masks + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // A flop on the gated clock takes a counter that the free clock advances
    // at the same edge, so a late gated edge shows as a wrong sample.
    reg [15:0] source_count = 16'd0;
    reg [15:0] gated_sample = 16'd0;
    reg [15:0] gated_exp = 16'd0;
    integer    gated_edges = 0;
    integer    enabled_edges = 0;

    reg gate_running = 1'b0;

    // Enable from a flop of the free clock, as in the design
    always @(posedge clk) begin
        source_count <= source_count + 16'd1;
        gate_enable <= gate_running && ($urandom % 2) != 0;
    end

    always @(posedge gated_clk) begin
        gated_sample <= source_count;
        gated_edges = gated_edges + 1;
    end

    always @(posedge clk) begin
        if (gate_enable || gate_scan) begin
            gated_exp = source_count;
            enabled_edges = enabled_edges + 1;
        end
    end

    // Gated clock high only while the free clock is high
    always @(posedge gated_clk) begin
        if (!clk) begin
            errors = errors + 1;
            $display("GLITCH on the gated clock at %0t", $time);
        end
    end

    always @(negedge clk) begin
        #0.1;
        if (gated_clk) begin
            errors = errors + 1;
            $display("GLITCH on the gated clock at %0t", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    task automatic compare(input [127:0] actual, input [127:0] expected, input [127:0] mask, input [8*24-1:0] name);
        begin
            if (mask != 128'd0) begin
                checks = checks + 1;
            end
            if (((actual ^ expected) & mask) != 128'd0) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("MISMATCH %0s at %0t: got %h expected %h mask %h", name, $time, actual, expected, mask);
                end
            end
        end
    endtask

    always @(negedge clk) begin
        compare({96'd0, u_narrow.macro_rdata}, {96'd0, narrow_macro_exp}, {96'd0, narrow_macro_mask}, "fakeram7_256x32");
        compare({96'd0, narrow_rdata}, {96'd0, narrow_exp}, {96'd0, narrow_mask}, "sram_256x32");
        compare(u_wide.macro_rdata, wide_macro_exp, wide_macro_mask, "fakeram_256x128");
        compare(wide_rdata, wide_exp, wide_mask, "sram_256x128");
        compare({82'd0, u_bank.macro_rdata}, {82'd0, bank_macro_exp}, {82'd0, bank_macro_mask}, "fakeregfile_32x46 bank");
        compare({82'd0, bank_rdata}, {82'd0, bank_exp}, {82'd0, bank_mask}, "coef_bank");
        compare({82'd0, file_rdata}, {82'd0, file_exp}, {82'd0, file_mask}, "fakeregfile_32x46 mask");
        compare({112'd0, gated_sample}, {112'd0, gated_exp}, {128{1'b1}}, "clock_gate");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function automatic [127:0] random_word();
        random_word = {$urandom, $urandom, $urandom, $urandom};
    endfunction

    initial begin
        // Fill every word once
        for (cycle = 0; cycle < 256; cycle = cycle + 1) begin
            @(negedge clk);
            narrow_ce = 1'b1;
            narrow_we = 1'b1;
            narrow_addr = cycle[7:0];
            narrow_wdata = $urandom;
            wide_ce = 1'b1;
            wide_we = 1'b1;
            wide_addr = cycle[7:0];
            wide_wdata = random_word();
            bank_wen = 1'b1;
            bank_waddr = cycle[4:0];
            bank_wdata = random_word();
            file_wen = 1'b1;
            file_waddr = cycle[4:0];
            file_wdata = random_word();
            file_wmask = {46{1'b1}};
        end

        // Random traffic on a few addresses, so that hits are frequent
        gate_running = 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            narrow_ce = ($urandom % 4) != 0;
            narrow_we = ($urandom % 5) < 2;
            narrow_addr = ($urandom % 2) ? $urandom % 8 : $urandom;
            narrow_wdata = $urandom;
            wide_ce = ($urandom % 4) != 0;
            wide_we = ($urandom % 5) < 2;
            wide_addr = ($urandom % 2) ? $urandom % 8 : $urandom;
            wide_wdata = random_word();
            bank_ren = ($urandom % 4) != 0;
            bank_raddr = $urandom % 6;
            bank_wen = ($urandom % 3) == 0;
            bank_waddr = $urandom % 6;
            bank_wdata = random_word();
            file_ren = ($urandom % 4) != 0;
            file_raddr = $urandom % 6;
            file_wen = ($urandom % 3) == 0;
            file_waddr = $urandom % 6;
            file_wdata = random_word();
            file_wmask = random_word();
            gate_scan = ($urandom % 8) == 0;
        end

        // Drain the read pipeline
        @(negedge clk);
        gate_running = 1'b0;
        gate_scan = 1'b0;
        narrow_ce = 1'b0;
        wide_ce = 1'b0;
        bank_ren = 1'b0;
        bank_wen = 1'b0;
        file_ren = 1'b0;
        file_wen = 1'b0;
        repeat (4) @(negedge clk);

        $display("gated edges %0d of %0d enabled", gated_edges, enabled_edges);
        $display("checks %0d, read after write %0d, read during write %0d, bank same address %0d, partial masks %0d, held reads %0d",
                 checks, read_after_write, read_during_write, bank_same_address, partial_masks, held_reads);
        if (read_after_write == 0 || read_during_write == 0 || bank_same_address == 0 || partial_masks == 0 || held_reads == 0) begin
            errors = errors + 1;
            $display("MISSING a covered case");
        end
        if (gated_edges != enabled_edges || gated_edges < CYCLES / 4 || gated_edges > CYCLES) begin
            errors = errors + 1;
            $display("GATED EDGES %0d against %0d enabled", gated_edges, enabled_edges);
        end
        if (checks < 7 * CYCLES) begin
            errors = errors + 1;
            $display("TOO FEW checks");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "memories_tb failed");
        end
    end

endmodule
