// ===========================================================================
// basis_gen_tb.sv    Basis generator bench against the model
// ===========================================================================

`timescale 1ps / 1ps

module basis_gen_tb;

    localparam integer VECTORS = 3000;
    localparam integer SPACING = 10;
    localparam integer CHECK   = 13;
    localparam integer PSI     = 10;

    reg clk = 1'b0;

    always #500 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         rst = 1'b1;
    reg         est_start = 1'b0;
    reg  [15:0] est_num = 16'd0;
    reg  [23:0] est_x = 24'd0;
    reg         commit = 1'b0;
    reg  [31:0] new_t21 = 32'd0;
    reg  [31:0] new_t31 = 32'd0;
    reg  [31:0] new_t32 = 32'd0;
    wire [31:0] t21;
    wire [31:0] t31;
    wire [31:0] t32;
    wire [23:0] phi3;
    wire [23:0] phi5;
    wire [23:0] phi3_shadow;
    wire [23:0] phi5_shadow;
    wire        psi_valid;
    wire [15:0] psi_num;
    wire [71:0] psi_data;

    basis_gen u_dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .est_start   (est_start),
        .est_num     (est_num),
        .est_x       (est_x),
        .commit      (commit),
        .new_t21     (new_t21),
        .new_t31     (new_t31),
        .new_t32     (new_t32),
        .t21         (t21),
        .t31         (t31),
        .t32         (t32),
        .phi3        (phi3),
        .phi5        (phi5),
        .phi3_shadow (phi3_shadow),
        .phi5_shadow (phi5_shadow),
        .psi_valid   (psi_valid),
        .psi_num     (psi_num),
        .psi_data    (psi_data)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [383:0] vectors [0:VECTORS-1];

    function automatic [23:0] field_x(input integer index);
        field_x = vectors[index][383:360];
    endfunction

    function automatic [95:0] field_active(input integer index);
        field_active = vectors[index][359:264];
    endfunction

    function automatic [95:0] field_new(input integer index);
        field_new = vectors[index][263:168];
    endfunction

    function automatic [167:0] field_words(input integer index);
        field_words = vectors[index][167:0];
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus and checks
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer checks = 0;
    integer cycle;
    integer index;
    integer phase;
    integer psi_seen = 0;
    reg [167:0] words;

    initial begin
        $readmemh("tests/cases/unit_basis_gen/vectors.hex", vectors);
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (cycle = 0; cycle < VECTORS * SPACING + 20; cycle = cycle + 1) begin
            @(negedge clk);

            // Decorrelated words of the sample started CHECK cycles ago
            if (cycle >= CHECK && (cycle - CHECK) % SPACING == 0 && (cycle - CHECK) / SPACING < VECTORS) begin
                index = (cycle - CHECK) / SPACING;
                words = field_words(index);
                checks = checks + 1;
                if ({phi3, phi5, phi3_shadow, phi5_shadow} !== words[95:0]) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("vector %0d x %06x: phi3 %06x phi5 %06x shadow %06x %06x, expected %024x",
                                 index, field_x(index), phi3, phi5, phi3_shadow, phi5_shadow, words[95:0]);
                    end
                end
            end

            // Raw basis
            if (psi_valid) begin
                index = (cycle - PSI) / SPACING;
                words = field_words(index);
                checks = checks + 1;
                if ((cycle - PSI) % SPACING != 0 || psi_num !== index[15:0] || psi_data !== words[167:96]) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("vector %0d: psi %018x num %0d at cycle %0d, expected %018x", index, psi_data, psi_num, cycle, words[167:96]);
                    end
                end
                psi_seen = psi_seen + 1;
            end

            // Active transform after its commit
            phase = cycle % SPACING;
            index = cycle / SPACING;
            if (phase == 3 && index < VECTORS) begin
                checks = checks + 1;
                if ({t21, t31, t32} !== field_active(index)) begin
                    errors = errors + 1;
                    $display("vector %0d: active transform %024x, expected %024x", index, {t21, t31, t32}, field_active(index));
                end
            end

            // Next sample
            est_start = 1'b0;
            commit = 1'b0;
            if (index < VECTORS) begin
                if (phase == 0) begin
                    est_start = 1'b1;
                    est_num = index[15:0];
                    est_x = field_x(index);
                end
                if (phase < 2) begin
                    {new_t21, new_t31, new_t32} = field_active(index);
                end else begin
                    {new_t21, new_t31, new_t32} = field_new(index);
                end
                commit = (phase == 1);
            end
        end

        $display("checks %0d, raw basis words %0d", checks, psi_seen);
        if (psi_seen != VECTORS || checks != 3 * VECTORS) begin
            errors = errors + 1;
            $display("TOO FEW checks");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "basis_gen_tb failed");
        end
    end

endmodule
