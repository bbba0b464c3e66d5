// ===========================================================================
// reset_groups_tb.sv    Register reset values after a mid-traffic core reset
// ===========================================================================

`timescale 1ps / 100fs

module reset_groups_tb #(
    parameter TAPS = 24
);

    localparam integer COEFS  = TAPS + 16;
    localparam integer PERIOD = (COEFS + 3) / 4;
    localparam integer QLAT   = 3 * PERIOD - 3;
    localparam integer DELAY  = 5;
    localparam integer LAG    = 2;

    // Window levels: the first 16 window samples carry the nonlinear orders,
    // the rest are too weak for psi3 and psi5, so that the solve drops
    // nonlinear columns and ORDERS is set as well as the transform.
    localparam integer HIGH_LEVEL   = 1400;
    localparam integer LOW_LEVEL    = 60;
    localparam integer HIGH_SAMPLES = 16;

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
    reg         tx_train = 1'b0;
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
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    localparam [7:0] CTRL           = 8'h00;
    localparam [7:0] DELAY_REG      = 8'h01;
    localparam [7:0] STEP           = 8'h02;
    localparam [7:0] DLOAD          = 8'h03;
    localparam [7:0] RETRAIN        = 8'h04;
    localparam [7:0] STATUS         = 8'h05;
    localparam [7:0] RETRAIN_CYCLES = 8'h06;
    localparam [7:0] COEF_SEL       = 8'h07;
    localparam [7:0] COEF_I         = 8'h08;
    localparam [7:0] COEF_Q         = 8'h09;
    localparam [7:0] T21            = 8'h0A;
    localparam [7:0] T31            = 8'h0B;
    localparam [7:0] T32            = 8'h0C;
    localparam [7:0] INFO           = 8'h0D;
    localparam [7:0] ORDERS         = 8'h0E;
    localparam [7:0] ORDER_CTRL     = 8'h0F;
    localparam integer REGISTERS    = 16;

    string names [REGISTERS] = '{"CTRL", "DELAY", "STEP", "DLOAD", "RETRAIN", "STATUS", "RETRAIN_CYCLES",
                                 "COEF_SEL", "COEF_I", "COEF_Q", "T21", "T31", "T32", "INFO", "ORDERS",
                                 "ORDER_CTRL"};

    // Reset values of the interface document, section 3 and 5
    function automatic [31:0] reset_value(input integer addr);
        case (addr)
            DELAY_REG: reset_value = 32'h0000_0003;
            STEP:      reset_value = 32'h001F_1F1F;
            INFO:      reset_value = {8'd0, 8'(QLAT), 8'(PERIOD), 8'(TAPS)};
            default:   reset_value = 32'd0;
        endcase
    endfunction

    integer errors = 0;
    integer checks = 0;

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 30) begin
            $display("UNIT FAIL %0t ps: %s", $time, text);
        end
    endfunction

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
                fail($sformatf("no acknowledge at address %02x", addr));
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

    task automatic register_read(input [7:0] addr, output [31:0] value);
        register_access(1'b0, addr, 32'd0, value);
    endtask

    task automatic read_all(output [31:0] values [REGISTERS]);
        for (int addr = 0; addr < REGISTERS; addr++) begin
            register_read(addr[7:0], values[addr]);
        end
    endtask

    // Latch coefficient k and return its held word
    task automatic read_coefficient(input integer k, output [45:0] word);
        reg [31:0] value;
        reg [31:0] value_q;
        integer polls;
        register_write(COEF_SEL, k);
        value = 32'd0;
        polls = 0;
        while (!value[31] && polls < 20) begin
            register_read(COEF_SEL, value);
            polls = polls + 1;
        end
        if (!value[31]) begin
            fail($sformatf("coefficient %0d: HOLD_VALID never set", k));
        end
        register_read(COEF_I, value);
        register_read(COEF_Q, value_q);
        word = {value[22:0], value_q[22:0]};
    endtask

    // ------------------------------------------------------------------------
    // Sample streams
    // ------------------------------------------------------------------------

    // A transmit pulse every PERIOD cycles and its received pulse LAG cycles
    // later. The received sample is the transmit sample DELAY + 2 pulses
    // earlier through the gain 2 - j, with a little noise, so the solve finds
    // one large linear coefficient.
    integer     edge_count = 0;
    integer     pulse = 0;
    integer     train_pulse = -1;
    integer     extra_pulse = -1;
    integer     seed = 7;
    bit         streaming = 1'b1;
    reg  [23:0] sent [int];

    function automatic [11:0] uniform(input integer level);
        integer value;
        value = $random(seed) % (level + 1);
        uniform = value[11:0];
    endfunction

    function automatic [13:0] clip14(input integer value);
        if (value > 8191) begin
            clip14 = 14'h1fff;
        end else if (value < -8192) begin
            clip14 = 14'h2000;
        end else begin
            clip14 = value[13:0];
        end
    endfunction

    function automatic [27:0] leakage(input integer index);
        reg signed [11:0] x_i;
        reg signed [11:0] x_q;
        integer noise_i;
        integer noise_q;
        x_i = 12'd0;
        x_q = 12'd0;
        if (sent.exists(index)) begin
            x_i = sent[index][23:12];
            x_q = sent[index][11:0];
        end
        noise_i = $random(seed) % 3;
        noise_q = $random(seed) % 3;
        leakage = {clip14(2 * x_i + x_q + noise_i), clip14(2 * x_q - x_i + noise_q)};
    endfunction

    always @(posedge clk_core) begin
        edge_count = edge_count + 1;
    end

    initial begin : streams
        integer level;
        @(posedge rst_core_n);
        forever begin
            @(negedge clk_core);
            tx_valid = 1'b0;
            tx_train = 1'b0;
            rx_valid = 1'b0;
            if (streaming && edge_count % PERIOD == 0) begin
                level = LOW_LEVEL;
                if (train_pulse >= 0 && pulse >= train_pulse && pulse < train_pulse + HIGH_SAMPLES) begin
                    level = HIGH_LEVEL;
                end
                sent[pulse] = {uniform(level), uniform(level)};
                tx_valid = 1'b1;
                tx_train = (pulse == train_pulse);
                tx_data = sent[pulse];
            end
            if (streaming && edge_count % PERIOD == LAG) begin
                rx_valid = 1'b1;
                rx_data = leakage(pulse - DELAY - 2);
                pulse = pulse + 1;
            end

            // One pulse of each stream too soon after the last, dropped
            if (streaming && pulse == extra_pulse && edge_count % PERIOD == LAG + 1) begin
                tx_valid = 1'b1;
                tx_data = {uniform(LOW_LEVEL), uniform(LOW_LEVEL)};
            end
            if (streaming && pulse == extra_pulse && edge_count % PERIOD == LAG + 2) begin
                rx_valid = 1'b1;
                rx_data = leakage(pulse - DELAY - 2);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs after the core reset
    // ------------------------------------------------------------------------

    // From the fourth edge after the reset is asserted, can_valid stays low
    // through the initialization and can_data holds the reset value 0 until
    // the first output. From then on every received pulse passes unchanged,
    // because CTRL.ENABLE is 0 and, once it is set again, every coefficient
    // is zero. Pulses near the end of the initialization may or may not be
    // accepted.
    localparam integer INIT_CYCLES = 256;

    integer     assert_edge = -1;
    integer     release_edge = -1;
    bit         output_seen = 1'b0;
    integer     outputs_checked = 0;
    integer     quiet_checked = 0;
    reg  [27:0] rx_at [int];

    always @(posedge clk_core) begin
        if (rx_valid) begin
            rx_at[edge_count] = rx_data;
        end
    end

    always @(negedge clk_core) begin
        integer source;
        source = edge_count - 3;
        if (assert_edge >= 0 && edge_count >= assert_edge + 4) begin
            if (release_edge < 0 || edge_count < release_edge + INIT_CYCLES - 6) begin
                quiet_checked = quiet_checked + 1;
                if (can_valid !== 1'b0) begin
                    fail("can_valid during the core reset or the initialization");
                end
            end
            if (!output_seen && can_valid !== 1'b1) begin
                if (can_data !== 28'd0) begin
                    fail($sformatf("can_data %07x after the core reset, expected the reset value 0", can_data));
                end
            end
            if (can_valid === 1'b1) begin
                output_seen = 1'b1;
                if (!rx_at.exists(source)) begin
                    fail("can_valid without a received pulse 3 edges before");
                end else if (can_data !== rx_at[source]) begin
                    fail($sformatf("can_data %07x, expected the received sample %07x", can_data, rx_at[source]));
                end else begin
                    outputs_checked = outputs_checked + 1;
                end
            end else if (release_edge >= 0 && source >= release_edge + INIT_CYCLES + 12 && rx_at.exists(source)) begin
                fail($sformatf("no output for the received pulse at edge %0d", source));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [31:0] snapshot [REGISTERS];
    reg [31:0] readback [REGISTERS];
    reg [31:0] value;
    reg [45:0] coefficient;
    bit        reg_reset_core = 1'b0;

    // Poll STATUS until the bit given is set, through one retrain
    task automatic wait_retrain(input integer bit_index, input string text);
        integer limit;
        limit = edge_count + (DELAY + 260 + 6400) * PERIOD + 20000;
        value = 32'd0;
        while (!value[bit_index] && edge_count < limit) begin
            repeat (2000) @(posedge clk_core);
            register_read(STATUS, value);
        end
        if (!value[bit_index]) begin
            fail($sformatf("%s, STATUS %03x", text, value));
        end
    endtask

    task automatic compare(input [7:0] addr, input [31:0] got, input [31:0] expected, input string when);
        checks = checks + 1;
        if (got !== expected) begin
            fail($sformatf("%s read %08x %s, expected %08x", names[addr], got, when, expected));
        end
    endtask

    initial begin
        integer limit;
        reg_reset_core = $test$plusargs("reg_reset_core");

        // Power-on resets
        repeat (8) @(posedge clk_reg);
        #300;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;

        // Configuration, DELAY before the enable
        register_write(DELAY_REG, DELAY);
        register_write(STEP, 32'h0000_0000);
        register_write(ORDER_CTRL, 32'd1);
        register_write(CTRL, 32'd3);

        // LMS fills page 0, so that the zero fill has coefficients to clear
        // on the page that is active after the reset
        repeat (3000 * PERIOD) @(posedge clk_core);
        read_coefficient(2, coefficient);
        if (coefficient[45:32] === 14'd0) begin
            fail($sformatf("coefficient 2 is %012x after LMS, too small for the zero fill check", coefficient));
        end
        $display("coefficient 2 on page 0 after LMS: %012x", coefficient);
        register_write(RETRAIN, 32'd1);
        train_pulse = pulse + 20;

        // Retrain to its commit
        wait_retrain(3, "no commit");
        $display("commit seen at edge %0d", edge_count);

        // A second retrain fails with CAPTURE on a dropped pulse of each
        // stream inside its window, which sets FAIL, FAIL_CAUSE and both
        // overrun bits and keeps the committed transform
        register_write(RETRAIN, 32'd1);
        train_pulse = pulse + 20;
        extra_pulse = train_pulse + 100;
        wait_retrain(4, "no failure");
        $display("failure seen at edge %0d", edge_count);

        // Every register away from its reset value. DLOAD stays 0 up to here,
        // because a diagonal load would keep every pivot above the drop limit.
        register_write(DLOAD, 32'h0000_0400);
        read_coefficient(2, coefficient);
        register_write(RETRAIN, 32'd1);
        repeat (200) @(posedge clk_core);
        read_all(snapshot);
        for (int addr = 0; addr < REGISTERS; addr++) begin
            if (addr != INFO && snapshot[addr] === reset_value(addr)) begin
                fail($sformatf("%s reads its reset value %08x before the resets, so its check cannot fail",
                               names[addr], snapshot[addr]));
            end
        end
        if ((snapshot[STATUS] & 32'h67A) !== 32'h47A) begin
            fail($sformatf("STATUS %03x before the resets lacks ARMED, DONE, FAIL, an overrun bit or CAPTURE",
                           snapshot[STATUS]));
        end
        $display("before the resets: STATUS %03x T21 %08x T31 %08x T32 %08x ORDERS %04x RETRAIN_CYCLES %0d",
                 snapshot[STATUS], snapshot[T21], snapshot[T31], snapshot[T32], snapshot[ORDERS],
                 snapshot[RETRAIN_CYCLES]);

        // Register-port reset: the core keeps every register
        @(negedge clk_reg);
        #700;
        rst_reg_n = 1'b0;
        if (reg_reset_core) rst_core_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        #900;
        rst_reg_n = 1'b1;
        if (reg_reset_core) rst_core_n = 1'b1;
        read_all(readback);
        for (int addr = 0; addr < REGISTERS; addr++) begin
            if (addr == STATUS) begin
                compare(addr, readback[addr] & (snapshot[addr] | 32'h600), snapshot[addr],
                        "after the register-port reset");
            end else begin
                compare(addr, readback[addr], snapshot[addr], "after the register-port reset");
            end
        end
        repeat (500) @(posedge clk_core);

        // Core reset in mid-traffic, between the edges and after an output
        // that is not 0, so that the check of can_data can fail
        limit = edge_count + 100 * PERIOD;
        @(negedge clk_core);
        while ((can_valid !== 1'b1 || can_data === 28'd0) && edge_count < limit) @(negedge clk_core);
        if (can_data === 28'd0) begin
            fail("can_data is 0 before the core reset, so its check cannot fail");
        end
        @(negedge clk_core);
        #200;
        rst_core_n = 1'b0;
        assert_edge = edge_count;
        repeat (20) @(negedge clk_core);
        #300;
        rst_core_n = 1'b1;
        release_edge = edge_count;

        // First access, raised at once and served after the initialization
        read_all(readback);
        for (int addr = 0; addr < REGISTERS; addr++) begin
            compare(addr, readback[addr], reset_value(addr), "after the core reset");
        end

        // Enable with zero coefficients, then the coefficient read
        register_write(CTRL, 32'd1);
        repeat (300 * PERIOD) @(posedge clk_core);
        for (int k = 0; k < 4; k++) begin
            read_coefficient(k == 3 ? COEFS - 1 : k, coefficient);
            checks = checks + 1;
            if (coefficient !== 46'd0) begin
                fail($sformatf("coefficient %0d reads %012x after the core reset, expected 0",
                               k == 3 ? COEFS - 1 : k, coefficient));
            end
        end
        repeat (20 * PERIOD) @(posedge clk_core);
        streaming = 1'b0;
        repeat (50) @(posedge clk_core);

        $display("%0d register reads and coefficients checked, %0d outputs after the core reset, %0d quiet cycles",
                 checks, outputs_checked, quiet_checked);
        if (outputs_checked < 300 || quiet_checked < INIT_CYCLES) begin
            fail("too few outputs or quiet cycles checked");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #400_000_000;
        fail("watchdog");
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
