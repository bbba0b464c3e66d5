// ===========================================================================
// reset_xcheck_tb.sv    Four-state reset check of the control outputs
// ===========================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

    // =======================================================================
    // Bench settings
    // =======================================================================

    localparam real CORE_HALF     = 0.4705;
    localparam real REG_HALF      = 2.0;
    localparam int  RESET_CYCLES  = 16;
    localparam int  INIT_CYCLES   = 256;
    localparam int  INIT_MARGIN   = 64;
    localparam int  IDLE_CYCLES   = 4000;
    localparam int  ACK_LIMIT     = 200;
    localparam int  REPORT_LIMIT  = 20;

    localparam logic [7:0] ADDR_STATUS = 8'h05;
    localparam int  LAST_ADDRESS  = 8'h0D;

    // =======================================================================
    // Ports
    // =======================================================================

    logic        clk_core   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        tx_valid   = 1'b0;
    logic [23:0] tx_data    = '0;
    logic        tx_train   = 1'b0;
    logic        rx_valid   = 1'b0;
    logic [27:0] rx_data    = '0;
    wire         can_valid;
    wire  [27:0] can_data;
    logic        clk_reg    = 1'b0;
    logic        rst_reg_n  = 1'b0;
    logic        reg_req    = 1'b0;
    logic        reg_we     = 1'b0;
    logic  [7:0] reg_addr   = '0;
    logic [31:0] reg_wdata  = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    logic        scan_en    = 1'b0;
    logic        scan_mode  = 1'b0;
    logic  [7:0] scan_in    = '0;
    wire   [7:0] scan_out;

    dsic dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .tx_valid   (tx_valid),
        .tx_data    (tx_data),
        .tx_train   (tx_train),
        .rx_valid   (rx_valid),
        .rx_data    (rx_data),
        .can_valid  (can_valid),
        .can_data   (can_data),
        .clk_reg    (clk_reg),
        .rst_reg_n  (rst_reg_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(REG_HALF) clk_reg = ~clk_reg;

    // =======================================================================
    // Unknown values
    // =======================================================================

    int  samples  = 0;
    int  unknowns = 0;
    int  reads    = 0;
    bit  watching = 1'b0;

    function automatic void unknown(string what);
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
            $display("reset_xcheck: %t: %s is unknown", $realtime, what);
        end
    endfunction

    // Outputs and the training path boundary, every core cycle
    always @(negedge clk_core) begin
        if (watching) begin
            samples++;
            if ($isunknown(can_valid))           unknown("can_valid");
            if ($isunknown(scan_out))            unknown("scan_out");
            if ($isunknown(dut.armed))           unknown("armed");
            if ($isunknown(dut.busy))            unknown("busy");
            if ($isunknown(dut.done))            unknown("done");
            if ($isunknown(dut.fail))            unknown("fail");
            if ($isunknown(dut.fail_cause))      unknown("fail_cause");
            if ($isunknown(dut.lms_block))       unknown("lms_block");
            if ($isunknown(dut.commit))          unknown("commit");
            if ($isunknown(dut.new_t_valid))     unknown("new_t_valid");
            if ($isunknown(dut.cw_valid))        unknown("cw_valid");
            if ($isunknown(dut.gram_done))       unknown("gram_done");
            if ($isunknown(dut.solver_done))     unknown("solver_done");
            if ($isunknown(dut.solver_pivot_fail)) unknown("solver_pivot_fail");
        end
    end

    always @(negedge clk_reg) begin
        if (watching) begin
            samples++;
            if ($isunknown(reg_ack)) unknown("reg_ack");
        end
    end

    // =======================================================================
    // Register port
    // =======================================================================

    task automatic read_register(input logic [7:0] address, output logic [31:0] value);
        int waited;
        @(negedge clk_reg);
        reg_addr = address;
        reg_we = 1'b0;
        reg_req = 1'b1;
        waited = 0;
        value = 'x;
        while (waited < ACK_LIMIT) begin
            @(posedge clk_reg);
            #0.1;
            waited++;
            if (reg_ack === 1'b1) begin
                value = reg_rdata;
                break;
            end
        end
        @(negedge clk_reg);
        reg_req = 1'b0;
        reads++;
        if (waited >= ACK_LIMIT) begin
            unknowns++;
            $display("reset_xcheck: %t: no acknowledge to a read of 0x%02h", $realtime, address);
        end else if ($isunknown(value)) begin
            unknowns++;
            $display("reset_xcheck: %t: read of 0x%02h returned %b", $realtime, address, value);
        end
    endtask

    task automatic read_all(input string when);
        logic [31:0] value;
        for (int address = 0; address <= LAST_ADDRESS; address++) begin
            read_register(address[7:0], value);
        end
        read_register(ADDR_STATUS, value);
        $display("reset_xcheck: %s, STATUS = %b", when, value);
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    initial begin
        logic [31:0] status;

        $timeformat(-9, 3, " ns", 0);

        // Both resets from the all-unknown start
        repeat (RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        watching = 1'b1;

        // Core memory initialization
        repeat (INIT_CYCLES + INIT_MARGIN) @(posedge clk_core);
        read_register(ADDR_STATUS, status);
        $display("reset_xcheck: first read, STATUS = %b", status);
        read_all("after initialization");

        // Idle period with no retrain, then every register again
        read_register(ADDR_STATUS, status);
        repeat (IDLE_CYCLES) @(posedge clk_core);
        read_all("after the idle period");

        $display("reset_xcheck: %0d samples, %0d register reads, %0d unknown", samples, reads, unknowns);
        if (unknowns != 0) begin
            $error("reset_xcheck: unknown values on control outputs");
        end
        $finish;
    end

endmodule
