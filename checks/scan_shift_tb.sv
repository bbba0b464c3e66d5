// ===========================================================================
// scan_shift_tb.sv    Pattern shift through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // =======================================================================
    // Bench settings
    // =======================================================================

    localparam int  CHAINS       = 8;
    localparam int  MAX_CYCLES   = 65536;
    localparam int  EXTRA        = 256;
    localparam real HALF_PERIOD  = 5.0;
    localparam int  REPORT_LIMIT = 5;

    // =======================================================================
    // Ports, shift mode
    // =======================================================================

    logic        clk        = 1'b0;
    logic  [7:0] scan_in    = '0;
    wire   [7:0] scan_out;
    wire         can_valid;
    wire  [27:0] can_data;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    // Both clocks come from the tester's shift clock, since no chain mixes
    // them. The resets stay released, because scan_mode takes them straight
    // from the pins.
    dsic dut (
        .clk_core   (clk),
        .rst_core_n (1'b1),
        .tx_valid   (1'b0),
        .tx_data    (24'd0),
        .tx_train   (1'b0),
        .rx_valid   (1'b0),
        .rx_data    (28'd0),
        .can_valid  (can_valid),
        .can_data   (can_data),
        .clk_reg    (clk),
        .rst_reg_n  (1'b1),
        .reg_req    (1'b0),
        .reg_we     (1'b0),
        .reg_addr   (8'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // =======================================================================
    // Chain record and patterns
    // =======================================================================

    int        length [CHAINS];
    bit        invert [CHAINS];
    int        compared [CHAINS];
    int        mismatches [CHAINS];
    bit        pattern [CHAINS][MAX_CYCLES];
    int        cycles;
    logic [31:0] lfsr;

    // =======================================================================
    // Shift
    // =======================================================================

    initial begin
        int longest;
        int total_mismatches;
        int total_compared;
        string key;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, length[chain]) || length[chain] < 1) begin
                $error("scan_shift: no length for chain %0d", chain);
                $finish;
            end
            key = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(key, invert[chain])) begin
                $error("scan_shift: no inversion for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES) begin
            $error("scan_shift: chains longer than the bench holds");
            $finish;
        end

        // Pseudo-random bits, a different stream for each chain
        lfsr = 32'hACE1_2468;
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][cycle] = lfsr[0];
            end
        end

        // The bit applied before edge n leaves the chain after edge
        // n + length - 1, inverted once per inverting stage.
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(HALF_PERIOD) clk = 1'b1;
            #(HALF_PERIOD) clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ invert[chain])) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= REPORT_LIMIT) begin
                            $display("scan_shift: chain %0d edge %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], pattern[chain][cycle - length[chain] + 1] ^ invert[chain]);
                        end
                    end
                end
            end
        end

        total_mismatches = 0;
        total_compared = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d length %0d inversion %0d: %0d bits compared, %0d wrong",
                     chain, length[chain], invert[chain], compared[chain], mismatches[chain]);
            total_mismatches += mismatches[chain];
            total_compared += compared[chain];
        end
        $display("scan_shift: %0d edges, %0d bits compared, %0d wrong", cycles, total_compared, total_mismatches);
        if (total_mismatches != 0) begin
            $error("scan_shift: chains do not shift as recorded");
        end
        $finish;
    end

endmodule
