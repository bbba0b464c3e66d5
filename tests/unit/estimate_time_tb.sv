// ===========================================================================
// estimate_time_tb.sv    Estimate queue push time at the top level
// ===========================================================================

`timescale 1ps / 100fs

module estimate_time_tb #(
    parameter TAPS = 24
);

    localparam integer COEFS  = TAPS + 16;
    localparam integer PERIOD = (COEFS + 3) / 4;
    localparam integer QLAT   = 3 * PERIOD - 3;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;

    always #416.5 clk_core = ~clk_core;
    always #2000 clk_reg = ~clk_reg;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         rst_core_n = 1'b0;
    reg         rst_reg_n = 1'b0;
    reg         tx_valid = 1'b0;
    reg  [23:0] tx_data = 24'd0;
    reg         rx_valid = 1'b0;
    reg  [27:0] rx_data = 28'd0;
    wire        can_valid;
    wire [27:0] can_data;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    dsic #(
        .LINEAR_TAPS (TAPS)
    ) u_dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .tx_valid   (tx_valid),
        .tx_data    (tx_data),
        .tx_train   (1'b0),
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
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    integer errors = 0;

    task automatic register_access(input we, input [7:0] addr, input [31:0] data, output [31:0] value);
        integer wait_cycles;
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_we = we;
        reg_addr = addr;
        reg_wdata = data;
        wait_cycles = 0;
        @(posedge clk_reg);
        while (!reg_ack) begin
            wait_cycles = wait_cycles + 1;
            if (wait_cycles > 400) begin
                $display("ERROR: no acknowledge at address %02x", addr);
                errors = errors + 1;
                break;
            end
            @(posedge clk_reg);
        end
        value = reg_rdata;
        @(negedge clk_reg);
        reg_req = 1'b0;
    endtask

    task automatic register_write(input [7:0] addr, input [31:0] data);
        reg [31:0] unused;
        register_access(1'b1, addr, data, unused);
    endtask

    // ------------------------------------------------------------------------
    // Expected pushes
    // ------------------------------------------------------------------------

    // The bench keeps its own acceptance rule (section 3.1 of the
    // specification) and numbers every pulse after the enable, so each
    // accepted transmit sample m puts estimate m + 3 due at edge + QLAT.
    integer edge_count = 0;
    integer last_accept = -1000;
    integer tx_number = 0;
    integer due_edge [$];
    integer due_tag [$];
    integer pushes_checked = 0;
    integer samples_accepted = 0;
    integer samples_dropped = 0;
    bit     numbering = 1'b0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR at edge %0d: %s", edge_count, message);
        end
    endtask

    wire        queue_push = u_dut.u_rx_path.push_now & ~u_dut.u_rx_path.full;
    wire [15:0] queue_tag = u_dut.u_rx_path.push_tag;

    always @(posedge clk_core) begin
        edge_count = edge_count + 1;

        // Transmit pulse sampled at this edge
        if (tx_valid) begin
            if (edge_count - last_accept >= PERIOD) begin
                last_accept = edge_count;
                samples_accepted = samples_accepted + 1;
                if (numbering) begin
                    due_edge.push_back(edge_count + QLAT);
                    due_tag.push_back(tx_number + 3);
                end
            end else begin
                samples_dropped = samples_dropped + 1;
            end
            if (numbering) begin
                tx_number = tx_number + 1;
            end
        end

        // Push at this edge. A push up to S - 1 cycles after its edge is
        // reported as late, and none by then as missing.
        if (u_dut.u_rx_path.push_now && u_dut.u_rx_path.full) begin
            fail("estimate pushed onto a full queue");
        end
        if (queue_push) begin
            if (due_edge.size() == 0) begin
                fail($sformatf("extra push of estimate %0d", queue_tag));
            end else if (queue_tag != due_tag[0][15:0]) begin
                fail($sformatf("push of estimate %0d where estimate %0d is due at edge %0d",
                               queue_tag, due_tag[0], due_edge[0]));
            end else if (due_edge[0] > edge_count) begin
                fail($sformatf("push of estimate %0d early by %0d cycles", queue_tag, due_edge[0] - edge_count));
                void'(due_edge.pop_front());
                void'(due_tag.pop_front());
            end else if (due_edge[0] < edge_count) begin
                fail($sformatf("push of estimate %0d late by %0d cycles", queue_tag, edge_count - due_edge[0]));
                void'(due_edge.pop_front());
                void'(due_tag.pop_front());
            end else begin
                pushes_checked = pushes_checked + 1;
                void'(due_edge.pop_front());
                void'(due_tag.pop_front());
            end
        end
        if (due_edge.size() > 0 && due_edge[0] + PERIOD - 1 <= edge_count) begin
            fail($sformatf("estimate %0d, due at edge %0d, not pushed", due_tag[0], due_edge[0]));
            void'(due_edge.pop_front());
            void'(due_tag.pop_front());
        end
    end

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------

    // Received sample r goes with transmit sample r, at the same edge, so
    // the queue never fills. After a dropped pulse the received sample can
    // come before its estimate and pass with LATE, which is not judged here.
    task automatic pulse_pair;
        @(negedge clk_core);
        tx_valid = 1'b1;
        tx_data = $urandom;
        rx_valid = 1'b1;
        rx_data = $urandom;
        @(negedge clk_core);
        tx_valid = 1'b0;
        rx_valid = 1'b0;
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    // Each enable starts a fresh numbering. The bench starts numbering once
    // the write is acknowledged, which is after the core has served it.
    task automatic enable_streams;
        register_write(8'h00, 32'd0);
        register_write(8'h00, 32'd1);
        idle(4);
        tx_number = 0;
        numbering = 1'b1;
    endtask

    task automatic disable_streams;
        idle(4 * PERIOD);
        numbering = 1'b0;
        register_write(8'h00, 32'd0);
    endtask

    integer index;
    integer gap;
    integer gaps_long = 0;
    integer gaps_short = 0;

    initial begin
        repeat (8) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;

        // Wait out the memory initialization
        repeat (300) @(posedge clk_core);

        // Pulses at exactly S cycles
        enable_streams();
        for (index = 0; index < 200; index = index + 1) begin
            pulse_pair();
            idle(PERIOD - 2);
        end
        disable_streams();
        $display("stream at S cycles: %0d pushes checked", pushes_checked);

        // Gaps of S to 4 S cycles, and pulses 2 to S - 1 cycles after an
        // accepted one, which are dropped and take no estimate
        enable_streams();
        for (index = 0; index < 300; index = index + 1) begin
            pulse_pair();
            case ($urandom % 4)
                0: begin
                    gap = 2 + ($urandom % (PERIOD - 2));
                    idle(gap - 2);
                    pulse_pair();
                    idle((gap < PERIOD - 1) ? PERIOD - gap - 2 : 0);
                    gaps_short = gaps_short + 1;
                end
                1: begin
                    idle(PERIOD - 2 + ($urandom % (3 * PERIOD + 1)));
                    gaps_long = gaps_long + 1;
                end
                default: begin
                    idle(PERIOD - 2);
                end
            endcase
        end
        disable_streams();
        $display("stream with gaps: %0d long gaps, %0d dropped pulses", gaps_long, gaps_short);

        idle(100);
        if (due_edge.size() != 0) begin
            fail($sformatf("%0d estimates never pushed", due_edge.size()));
        end
        if (samples_dropped != gaps_short) begin
            fail($sformatf("%0d pulses dropped by the bench's rule, %0d planted", samples_dropped, gaps_short));
        end
        if (pushes_checked == 0) begin
            fail("no push checked");
        end
        $display("T = %0d, S = %0d, QLAT = %0d: %0d pushes checked, %0d samples accepted, %0d dropped",
                 TAPS, PERIOD, QLAT, pushes_checked, samples_accepted, samples_dropped);
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "estimate_time_tb failed");
        end
    end

endmodule
