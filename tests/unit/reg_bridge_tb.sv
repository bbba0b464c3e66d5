// ===========================================================================
// reg_bridge_tb.sv    Unit testbench of the register port bridge
// ===========================================================================

`timescale 1ps / 1fs

// ----------------------------------------------------------------------------
// Core side stand-in
// ----------------------------------------------------------------------------

// It follows the core side rules of the handshake and carries 256 registers
// with address-dependent reset values and the initialization after a core
// reset. A write loads the inverted write data into the read-data register,
// so that a bridge that passes it on is caught.
module reg_core_model (
    input         clk_core,
    input         rst_core_n,
    input         scan_mode,
    input         core_req,
    input         core_we,
    input  [7:0]  core_addr,
    input  [31:0] core_wdata,
    output        core_ack,
    output [31:0] core_rdata
);

    localparam integer INIT_CYCLES = 256;

    wire        rst;
    wire        req_seen;
    reg         ack;
    reg  [31:0] read_data;
    reg  [8:0]  init_count;
    reg  [31:0] registers [0:255];
    integer     index;

    // Serve log, read by the checker
    integer     serve_count = 0;
    realtime    last_serve_time = 0.0;
    reg         last_serve_we = 1'b0;
    reg  [7:0]  last_serve_addr = 8'd0;
    reg  [31:0] last_serve_wdata = 32'd0;
    reg  [31:0] last_serve_rdata = 32'd0;

    function automatic [31:0] reset_value(input [7:0] address);
        reset_value = {address, ~address, address ^ 8'h5A, 8'hC3};
    endfunction

    reset_sync u_rst_sync (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .scan_mode   (scan_mode),
        .rst         (rst)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk_core),
        .rst (rst),
        .d   (core_req),
        .q   (req_seen)
    );

    always @(posedge clk_core) begin
        if (rst) begin
            ack <= 1'b0;
            init_count <= INIT_CYCLES[8:0];
            for (index = 0; index < 256; index = index + 1) begin
                registers[index] <= reset_value(index[7:0]);
            end
        end else begin
            if (init_count != 9'd0) begin
                init_count <= init_count - 9'd1;
            end
            if (!req_seen) begin
                ack <= 1'b0;
            end else if (!ack && init_count == 9'd0) begin
                ack <= 1'b1;
                if (core_we) begin
                    registers[core_addr] <= core_wdata;
                    read_data <= ~core_wdata;
                    last_serve_rdata = ~core_wdata;
                end else begin
                    read_data <= registers[core_addr];
                    last_serve_rdata = registers[core_addr];
                end
                serve_count = serve_count + 1;
                last_serve_time = $realtime;
                last_serve_we = core_we;
                last_serve_addr = core_addr;
                last_serve_wdata = core_wdata;
            end
        end
    end

    assign core_ack = ack;
    assign core_rdata = read_data;

endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module reg_bridge_tb;

    localparam realtime CORE_HALF = 470.5;
    localparam realtime CORE_PERIOD = 941.0;
    localparam realtime INIT_TIME = 256.0 * CORE_PERIOD;
    localparam integer  WATCHDOG_CYCLES = 1000;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // clk_reg edges fall on whole picoseconds with up to 150 ps of jitter on
    // each half period, and clk_core edges on quarter picoseconds, so the
    // two never coincide and their phase walks over the whole period.
    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;

    initial begin
        #123.25;
        forever begin
            #(CORE_HALF) clk_core = ~clk_core;
        end
    end

    initial begin
        forever begin
            #(1850 + ($urandom % 301)) clk_reg = ~clk_reg;
        end
    end

    reg  rst_core_n = 1'b0;
    reg  rst_reg_n = 1'b0;
    wire scan_mode = 1'b0;
    wire rst_reg;

    reset_sync u_reg_rst_sync (
        .clk         (clk_reg),
        .rst_n_async (rst_reg_n),
        .scan_mode   (scan_mode),
        .rst         (rst_reg)
    );

    // ------------------------------------------------------------------------
    // Bridge and core stand-in
    // ------------------------------------------------------------------------

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        core_req;
    wire        core_we;
    wire [7:0]  core_addr;
    wire [31:0] core_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;

    reg_bridge u_bridge (
        .clk_reg    (clk_reg),
        .rst_reg    (rst_reg),
        .rst_core_n (rst_core_n),
        .scan_mode  (scan_mode),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .core_req   (core_req),
        .core_we    (core_we),
        .core_addr  (core_addr),
        .core_wdata (core_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    reg_core_model u_core (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_mode  (scan_mode),
        .core_req   (core_req),
        .core_we    (core_we),
        .core_addr  (core_addr),
        .core_wdata (core_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        we;
        logic [7:0]  addr;
        logic [31:0] wdata;
        logic [3:0]  gap;
    } request_t;

    request_t   request_queue [$];
    request_t   current;

    integer     errors = 0;
    integer     completed = 0;
    integer     dropped = 0;
    integer     back_to_back = 0;
    integer     first_cycle_accesses = 0;
    integer     idle_cycles = 0;
    integer     busy_cycles = 0;
    integer     index;

    // Outcomes that the scenarios must reach at least once
    integer     crossings = 0;
    integer     pre_reset_completions = 0;
    integer     post_init_completions = 0;
    integer     blocked_cycles = 0;
    integer     settle_stale_cycles = 0;
    integer     served_without_ack = 0;
    integer     held_across_reset = 0;

    reg  [31:0] shadow [0:255];
    reg         shadow_known [0:255];
    reg  [31:0] rdata_hold = 32'd0;
    reg         rdata_hold_valid = 1'b0;
    reg         core_reset_crossed = 1'b0;
    reg         first_cycle_pending = 1'b0;
    reg         core_rst_last = 1'b0;

    // A master on its own reset keeps its request across a register-port reset
    reg         master_holds = 1'b0;

    realtime    core_req_time = 0.0;
    integer     serve_count_at_core_req = 0;
    realtime    core_reset_fall_time = 0.0;
    realtime    core_reset_rise_time = 0.0;

    // Dropped request awaiting its serve count
    reg         drop_pending = 1'b0;
    request_t   dropped_request;
    realtime    dropped_core_req_time = 0.0;

    // Result of the last completed request, for the directed scenarios
    reg  [31:0] last_rdata = 32'd0;
    realtime    last_ack_time = 0.0;
    reg         last_crossed = 1'b0;
    realtime    last_serve_time = 0.0;

    task automatic fail(input [8*96-1:0] message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR at %0t: %0s (we %0d addr %h wdata %h rdata %h)", $realtime, message, current.we, current.addr, current.wdata, reg_rdata);
        end
    endtask

    task automatic reset_shadow();
        for (index = 0; index < 256; index = index + 1) begin
            shadow[index] = u_core.reset_value(index[7:0]);
            shadow_known[index] = 1'b1;
        end
    endtask

    always @(posedge core_req) begin
        if (drop_pending) begin
            if (u_core.serve_count > serve_count_at_core_req && u_core.last_serve_time > dropped_core_req_time && u_core.last_serve_addr == dropped_request.addr && u_core.last_serve_we == dropped_request.we) begin
                served_without_ack = served_without_ack + 1;
            end
            drop_pending = 1'b0;
        end
        core_req_time = $realtime;
        serve_count_at_core_req = u_core.serve_count;
    end

    always @(negedge rst_core_n) begin
        core_reset_fall_time = $realtime;
        if (reg_req) begin
            core_reset_crossed = 1'b1;
        end
        reset_shadow();
    end

    always @(posedge rst_core_n) begin
        core_reset_rise_time = $realtime;
    end

    // ------------------------------------------------------------------------
    // Completion check
    // ------------------------------------------------------------------------

    task automatic complete_request();
        if (u_core.serve_count == serve_count_at_core_req) begin
            fail("acknowledge without a serve of the request");
        end else if (u_core.last_serve_time < core_req_time) begin
            fail("acknowledge of a serve older than the request");
        end else if (u_core.last_serve_we != current.we || u_core.last_serve_addr != current.addr) begin
            fail("acknowledge of a serve of another request");
        end else if (current.we && u_core.last_serve_wdata != current.wdata) begin
            fail("write data changed on its way to the core");
        end
        if (!current.we && reg_rdata != u_core.last_serve_rdata) begin
            fail("read data differs from the data served");
        end
        if (current.we && rdata_hold_valid && reg_rdata != rdata_hold) begin
            fail("a write acknowledge changed reg_rdata");
        end

        if (!core_reset_crossed) begin
            if (current.we) begin
                shadow[current.addr] = current.wdata;
                shadow_known[current.addr] = 1'b1;
            end else if (shadow_known[current.addr] && reg_rdata != shadow[current.addr]) begin
                fail("read data differs from the register model");
            end
        end else begin
            crossings = crossings + 1;
            if (current.we) begin
                shadow_known[current.addr] = 1'b0;
            end
            if (u_core.last_serve_time < core_reset_fall_time) begin
                pre_reset_completions = pre_reset_completions + 1;
            end else begin
                post_init_completions = post_init_completions + 1;
                if (u_core.last_serve_time < core_reset_rise_time + INIT_TIME) begin
                    fail("a request held across a core reset was served during initialization");
                end
            end
        end

        if (!current.we) begin
            rdata_hold = reg_rdata;
            rdata_hold_valid = 1'b1;
        end
        last_rdata = reg_rdata;
        last_ack_time = $realtime;
        last_crossed = core_reset_crossed;
        last_serve_time = u_core.last_serve_time;
        completed = completed + 1;
    endtask

    // ------------------------------------------------------------------------
    // Register port master
    // ------------------------------------------------------------------------

    // Flops power up random, so checks start once the reset has arrived.
    reg powered_up = 1'b0;

    always @(posedge clk_reg) begin
        if (rst_reg) begin
            powered_up <= 1'b1;
        end
    end

    always @(posedge clk_reg) begin
        // Port checks
        if (powered_up && reg_ack && !reg_req) begin
            fail("acknowledge without a request");
        end
        if (powered_up && reg_ack && core_rst_last) begin
            fail("acknowledge while the core reset was seen");
        end
        if (!reg_ack && rdata_hold_valid && reg_rdata != rdata_hold) begin
            fail("reg_rdata changed between acknowledges");
        end
        if (reg_req && !reg_ack) begin
            busy_cycles = busy_cycles + 1;
            if (busy_cycles > WATCHDOG_CYCLES) begin
                fail("request not acknowledged in time");
                $display("UNIT FAIL (%0d errors)", errors);
                $fatal(1, "reg_bridge_tb hung");
            end
        end else begin
            busy_cycles = 0;
        end

        // Handshake state coverage
        if (u_bridge.state == 2'd1 && u_bridge.ack_seen && u_bridge.core_rst) begin
            blocked_cycles = blocked_cycles + 1;
        end
        if (u_bridge.state == 2'd3 && u_bridge.ack_seen) begin
            settle_stale_cycles = settle_stale_cycles + 1;
        end
        core_rst_last = u_bridge.core_rst;

        if (rst_reg && !master_holds) begin
            if (reg_req) begin
                dropped = dropped + 1;
                if (current.we) begin
                    shadow_known[current.addr] = 1'b0;
                end
                if (reg_ack && !current.we) begin
                    rdata_hold = reg_rdata;
                end
                drop_pending = 1'b1;
                dropped_request = current;
                dropped_core_req_time = core_req_time;
            end
            reg_req <= 1'b0;
            idle_cycles = 0;
            first_cycle_pending = 1'b1;
        end else begin
            if (reg_req && reg_ack) begin
                complete_request();
                idle_cycles = 0;
            end
            if (reg_req && !reg_ack && rst_reg) begin
                held_across_reset = held_across_reset + 1;
            end
            if (reg_req && !reg_ack && first_cycle_pending && !rst_reg) begin
                first_cycle_accesses = first_cycle_accesses + 1;
            end
            if ((!reg_req || reg_ack) && request_queue.size() > 0 && idle_cycles >= request_queue[0].gap) begin
                if (reg_req) begin
                    back_to_back = back_to_back + 1;
                end
                if (first_cycle_pending && !rst_reg) begin
                    first_cycle_accesses = first_cycle_accesses + 1;
                end
                current = request_queue.pop_front();
                core_reset_crossed = 1'b0;
                reg_req <= 1'b1;
                reg_we <= current.we;
                reg_addr <= current.addr;
                reg_wdata <= current.wdata;
            end else if (reg_req && reg_ack) begin
                reg_req <= 1'b0;
            end else if (!reg_req) begin
                idle_cycles = idle_cycles + 1;
            end
            first_cycle_pending = rst_reg;
        end
    end

    // Read data settled before the bridge takes it. The stand-in loads its
    // read data only at a serve, and the legal path from a serve through both
    // synchronizer stages takes at least two clk_reg periods, so a younger
    // serve means a sample of moving data.
    localparam realtime SETTLED_TIME = 7000.0;

    integer  rdata_samples = 0;

    always @(posedge clk_reg) begin
        if (powered_up && u_bridge.ack_taken && !u_bridge.write_flag) begin
            rdata_samples = rdata_samples + 1;
            if ($realtime - u_core.last_serve_time < SETTLED_TIME) begin
                fail("core read data sampled while it may change");
            end
        end
    end

    // Request stable while raised toward the core
    reg         core_req_last = 1'b0;
    reg         core_we_last = 1'b0;
    reg  [7:0]  core_addr_last = 8'd0;
    reg  [31:0] core_wdata_last = 32'd0;

    always @(posedge clk_reg) begin
        if (powered_up && core_req_last && core_req) begin
            if (core_we != core_we_last || core_addr != core_addr_last || core_wdata != core_wdata_last) begin
                fail("request changed while raised");
            end
        end
        if (core_req && reg_req && !rst_reg) begin
            if (core_we != reg_we || core_addr != reg_addr || core_wdata != reg_wdata) begin
                fail("request toward the core differs from the port");
            end
        end
        core_req_last = core_req;
        core_we_last = core_we;
        core_addr_last = core_addr;
        core_wdata_last = core_wdata;
    end

    // ------------------------------------------------------------------------
    // Scenario tasks
    // ------------------------------------------------------------------------

    task automatic push(input logic we, input [7:0] addr, input [31:0] wdata, input [3:0] gap);
        request_t entry;
        entry.we = we;
        entry.addr = addr;
        entry.wdata = wdata;
        entry.gap = gap;
        request_queue.push_back(entry);
    endtask

    task automatic push_random(input integer count);
        integer number;
        for (number = 0; number < count; number = number + 1) begin
            push($urandom % 2, $urandom % 16, $urandom, (($urandom % 4) == 0) ? $urandom % 4 : 0);
        end
    endtask

    task automatic drain();
        while (request_queue.size() > 0 || reg_req) begin
            @(posedge clk_reg);
        end
        repeat (2) @(posedge clk_reg);
    endtask

    task automatic expect_word(input [31:0] actual, input [31:0] expected, input [8*96-1:0] message);
        if (actual != expected) begin
            errors = errors + 1;
            $display("ERROR at %0t: %0s: got %h expected %h", $realtime, message, actual, expected);
        end
    endtask

    task automatic expect_true(input logic condition, input [8*96-1:0] message);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR at %0t: %0s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    integer  trial;
    realtime pulse;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        reset_shadow();

        // Power-up, then an access in the first cycle after both resets
        repeat (10) @(posedge clk_reg);
        #300;
        rst_reg_n = 1'b1;
        rst_core_n = 1'b1;
        push(1'b0, 8'h11, 32'd0, 4'd0);
        drain();
        expect_word(last_rdata, u_core.reset_value(8'h11), "first read after power-up");
        expect_true(last_ack_time > core_reset_rise_time + INIT_TIME, "first read acknowledged before the initialization ended");

        // Back-to-back traffic
        push_random(400);
        drain();
        $display("traffic: %0d completed, %0d back to back", completed, back_to_back);

        // Acknowledge already crossing completes with the data before the reset
        push(1'b1, 8'h21, 32'hA5A5_0021, 4'd0);
        drain();
        push(1'b0, 8'h21, 32'd0, 4'd0);
        @(posedge core_ack);
        wait (u_bridge.u_ack_sync.first_stage == 1'b1);
        #100;
        rst_core_n = 1'b0;
        drain();
        expect_word(last_rdata, 32'hA5A5_0021, "acknowledge crossing a core reset");
        expect_true(last_crossed, "the crossing read did not see the core reset");
        expect_true(last_serve_time < core_reset_fall_time, "the crossing read was served again");
        repeat (30) @(posedge clk_reg);

        // Access in the first cycle after the core reset
        #200;
        rst_core_n = 1'b1;
        push(1'b0, 8'h21, 32'd0, 4'd0);
        drain();
        expect_word(last_rdata, u_core.reset_value(8'h21), "first read after a core reset");
        expect_true(last_ack_time > core_reset_rise_time + INIT_TIME, "read acknowledged before the initialization ended");

        // Write held across a core reset
        push(1'b1, 8'h22, 32'hC0DE_0022, 4'd0);
        @(posedge reg_req);
        #10;
        rst_core_n = 1'b0;
        repeat (30) @(posedge clk_reg);
        rst_core_n = 1'b1;
        drain();
        expect_true(last_crossed, "the held write did not see the core reset");
        expect_true(last_serve_time > core_reset_rise_time + INIT_TIME, "held write not served after the initialization");
        push(1'b0, 8'h22, 32'd0, 4'd0);
        drain();
        expect_word(last_rdata, 32'hC0DE_0022, "write held across a core reset");

        // Read held across a core reset
        push(1'b1, 8'h23, 32'h0BAD_0023, 4'd0);
        drain();
        push(1'b0, 8'h23, 32'd0, 4'd0);
        @(posedge reg_req);
        #10;
        rst_core_n = 1'b0;
        repeat (30) @(posedge clk_reg);
        rst_core_n = 1'b1;
        drain();
        expect_true(last_crossed, "the held read did not see the core reset");
        expect_word(last_rdata, u_core.reset_value(8'h23), "read held across a core reset");

        // Core reset alone at random points of the traffic
        for (trial = 0; trial < 60; trial = trial + 1) begin
            push_random(30);
            repeat ($urandom % 120) @(posedge clk_reg);
            #($urandom % 4000);
            if (trial % 3 == 0) begin
                pulse = 2500.0 + ($urandom % 9000);
            end else begin
                pulse = 12000.0 + ($urandom % 200000);
            end
            rst_core_n = 1'b0;
            #(pulse);
            rst_core_n = 1'b1;
            drain();
        end

        // Register-port reset alone at random points of the traffic
        for (trial = 0; trial < 240; trial = trial + 1) begin
            master_holds = trial >= 120;
            push_random(12);
            repeat ($urandom % 8) @(posedge core_req);
            #($urandom % 16000);
            rst_reg_n = 1'b0;
            if (trial % 2) begin
                #(300 + ($urandom % 3000));
            end else begin
                #(300 + ($urandom % 20000));
            end
            rst_reg_n = 1'b1;
            drain();
        end

        master_holds = 1'b0;

        // Register-port reset while the core acknowledge is high
        push(1'b1, 8'h30, 32'h1357_0030, 4'd0);
        drain();
        push(1'b0, 8'h31, 32'd0, 4'd0);
        @(posedge core_ack);
        rst_reg_n = 1'b0;
        @(posedge clk_reg);
        #100;
        rst_reg_n = 1'b1;
        push(1'b0, 8'h30, 32'd0, 4'd0);
        drain();
        expect_word(last_rdata, 32'h1357_0030, "first read after a register-port reset");

        // Final traffic with both resets released
        push_random(100);
        drain();

        $display("completed %0d, dropped %0d, back to back %0d, first-cycle accesses %0d", completed, dropped, back_to_back, first_cycle_accesses);
        $display("core reset crossings %0d (pre-reset %0d, after init %0d), blocked cycles %0d", crossings, pre_reset_completions, post_init_completions, blocked_cycles);
        $display("register-port resets: stale acknowledge cycles in settle %0d, served without acknowledge %0d", settle_stale_cycles, served_without_ack);
        expect_true(completed > 1000, "too few completed requests");
        expect_true(back_to_back > 200, "too few back-to-back requests");
        expect_true(first_cycle_accesses > 50, "too few accesses in the first cycle after a reset");
        expect_true(pre_reset_completions > 0, "no acknowledge completed across a core reset");
        expect_true(post_init_completions > 0, "no request held across a core reset");
        expect_true(blocked_cycles > 0, "no acknowledge blocked by the core reset");
        expect_true(settle_stale_cycles > 0, "no stale acknowledge after a register-port reset");
        expect_true(served_without_ack > 0, "no request served without acknowledge");
        expect_true(held_across_reset > 0, "no request held across a register-port reset");

        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "reg_bridge_tb failed");
        end
    end

endmodule
