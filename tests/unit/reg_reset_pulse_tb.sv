// ===========================================================================
// reg_reset_pulse_tb.sv    Register-port resets shorter than clk_reg
// ===========================================================================

`timescale 1ns / 1ps

module reg_reset_pulse_tb;

    localparam real    CORE_PERIOD  = 0.833;
    localparam real    REG_PERIOD   = 4.0;
    localparam real    LOCKED_PULSE = 5 * CORE_PERIOD - 0.3;
    localparam integer TRIALS       = 40;
    localparam integer ACK_LIMIT    = 40;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0) clk_core = 1'b1;
            #(CORE_PERIOD / 2.0) clk_core = 1'b0;
        end
    end

    initial begin
        #1.37;
        forever begin
            #(REG_PERIOD / 2.0) clk_reg = 1'b1;
            #(REG_PERIOD / 2.0) clk_reg = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         rst_core_n = 1'b0;
    reg         rst_reg_n = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        can_valid;
    wire [27:0] can_data;
    wire [7:0]  scan_out;

    dsic u_dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .tx_valid   (1'b0),
        .tx_data    (24'd0),
        .tx_train   (1'b0),
        .rx_valid   (1'b0),
        .rx_data    (28'd0),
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

    wire bridge_rst = u_dut.u_reg_bridge.rst_reg;
    wire ack_seen   = u_dut.u_reg_bridge.ack_seen;
    wire core_req   = u_dut.u_reg_bridge.core_req;
    wire serve      = u_dut.u_reg_file.serve;

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 30) begin
            $display("ERROR at %.3f ns: %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    // DELAY, STEP and DLOAD hold what was written, after their clamps. A write
    // cut by a reset may or may not have landed, so both values are accepted
    // until the register is written again.
    reg  [31:0] model_value [0:3];
    reg  [31:0] model_other [0:3];
    reg         model_either [0:3];

    function automatic [31:0] stored(input [7:0] addr, input [31:0] data);
        case (addr)
            8'h01:   stored = {24'd0, (data[7:0] < 8'd3) ? 8'd3 : data[7:0]};
            8'h02:   stored = data & 32'h001f1f1f;
            default: stored = {1'b0, data[30:0]};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Register port master on rising clk_reg edges
    // ------------------------------------------------------------------------

    // In drop mode the master drops its request at the first rising edge that
    // samples rst_reg_n low and raises no request while it stays low. In keep
    // mode it holds a raised request through the reset. A pulse that spans no
    // rising edge is not seen by the master either.
    bit         drop_mode = 1'b1;
    bit         traffic = 1'b0;
    bit         busy = 1'b0;
    bit         cut = 1'b0;
    reg         cur_we = 1'b0;
    reg  [7:0]  cur_addr = 8'd0;
    reg  [31:0] cur_wdata = 32'd0;
    integer     cur_id = 0;
    integer     cur_serves = 0;
    integer     cur_wait = 0;
    integer     acks_of_current = 0;
    integer     completed = 0;
    integer     reads_checked = 0;
    integer     cut_count = 0;
    integer     late_acks = 0;
    integer     done_id = -1;
    integer     done_acks = 0;
    integer     done_serves = 0;
    integer     cut_id = -1;
    bit         cut_now = 1'b0;

    always @(posedge clk_core) begin
        if (serve) begin
            cur_serves = cur_serves + 1;
        end
    end

    task automatic check_read(input [31:0] value);
        integer index;
        index = cur_addr[1:0];
        if (value == model_value[index] || (model_either[index] && value == model_other[index])) begin
            reads_checked = reads_checked + 1;
        end else begin
            fail($sformatf("read of %02x returned %08x, expected %08x", cur_addr, value, model_value[index]));
        end
    endtask

    task automatic complete;
        integer index;
        index = cur_addr[1:0];
        if (cur_we) begin
            model_value[index] = stored(cur_addr, cur_wdata);
            model_either[index] = 1'b0;
        end else begin
            check_read(reg_rdata);
        end
        completed = completed + 1;
        done_id = cur_id;
        done_acks = acks_of_current;
        done_serves = cur_serves;
    endtask

    // The bridge can still take the acknowledge at the edge at which the
    // master drops its request, so that acknowledge shows in the cycle after
    // the drop and belongs to the cut request.
    always @(posedge clk_reg) begin
        if (reg_ack && !reg_req) begin
            if (cut_now) begin
                late_acks = late_acks + 1;
                if (!cur_we) begin
                    check_read(reg_rdata);
                end
            end else begin
                fail("acknowledge without a request");
            end
        end
        cut_now = 1'b0;
        if (busy && reg_ack) begin
            acks_of_current = acks_of_current + 1;
            complete();
            busy = 1'b0;
            reg_req <= 1'b0;
        end else if (busy && drop_mode && !rst_reg_n) begin
            cut = 1'b1;
            cut_now = 1'b1;
            cut_id = cur_id;
            cut_count = cut_count + 1;
            if (cur_we) begin
                model_other[cur_addr[1:0]] = stored(cur_addr, cur_wdata);
                model_either[cur_addr[1:0]] = 1'b1;
            end
            busy = 1'b0;
            reg_req <= 1'b0;
        end else if (busy) begin
            cur_wait = cur_wait + 1;
            if (cur_wait > ACK_LIMIT) begin
                fail($sformatf("no acknowledge %0d clk_reg cycles after the request to %02x", ACK_LIMIT, cur_addr));
                busy = 1'b0;
                reg_req <= 1'b0;
            end
        end
        if (!busy && traffic && rst_reg_n) begin
            cur_id = cur_id + 1;
            cur_we = $urandom % 2;
            cur_addr = 8'd1 + ($urandom % 3);
            cur_wdata = $urandom;
            cur_serves = 0;
            cur_wait = 0;
            acks_of_current = 0;
            cut = 1'b0;
            busy = 1'b1;
            reg_req <= 1'b1;
            reg_we <= cur_we;
            reg_addr <= cur_addr;
            reg_wdata <= cur_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Bridge settle after its reset
    // ------------------------------------------------------------------------

    // After a reset the bridge raises no request until it has sampled the
    // core's acknowledge low at four edges in a row.
    bit     settling = 1'b0;
    integer low_run = 0;
    integer settles = 0;

    always @(posedge clk_reg) begin
        if (bridge_rst) begin
            settling = 1'b1;
            low_run = 0;
        end else if (settling && core_req) begin
            if (low_run < 4) begin
                fail($sformatf("bridge request after %0d low acknowledge samples", low_run));
            end
            settles = settles + 1;
            settling = 1'b0;
        end else if (settling) begin
            low_run = ack_seen ? 0 : low_run + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Pulses
    // ------------------------------------------------------------------------

    integer  rising_edges = 0;
    bit      pulse_low = 1'b0;
    bit      bridge_saw = 1'b0;

    always @(posedge clk_reg) begin
        if (pulse_low) begin
            rising_edges = rising_edges + 1;
        end
    end

    always @(posedge clk_reg) begin
        if (bridge_rst) begin
            bridge_saw = 1'b1;
        end
    end

    // Counts by pulse kind: 0, 1 and 2 rising edges
    integer placed [0:2];
    integer with_access [0:2];
    integer passed_through [0:2];
    integer cut_by_reset [0:2];
    integer held_through [0:2];

    // The pulse starts offset ns after a rising clk_reg edge and lasts length ns
    task automatic pulse(input integer kind, input real offset, input real length);
        integer id;
        bit     in_flight;

        @(posedge clk_reg);
        #(offset);
        in_flight = busy;
        id = cur_id;
        bridge_saw = 1'b0;
        rising_edges = 0;
        pulse_low = 1'b1;
        rst_reg_n = 1'b0;
        #(length);
        rst_reg_n = 1'b1;
        pulse_low = 1'b0;

        if (rising_edges != kind) begin
            fail($sformatf("pulse of %.3f ns at offset %.3f spans %0d rising edges, %0d planned",
                           length, offset, rising_edges, kind));
        end
        placed[kind] = placed[kind] + 1;

        // Three edges for the synchronizer, then wait for the access
        repeat (3) @(posedge clk_reg);
        if (kind == 0 && bridge_saw) begin
            fail("the bridge saw a reset that spans no rising clk_reg edge");
        end
        if (kind > 0 && !bridge_saw) begin
            fail($sformatf("the bridge missed a reset that spans %0d rising clk_reg edges", kind));
        end
        while (busy && cur_id == id) begin
            @(posedge clk_reg);
        end
        if (!in_flight) begin
            return;
        end
        with_access[kind] = with_access[kind] + 1;

        // A pulse that no edge samples leaves the access as it was: one
        // serve in the core and one acknowledge
        if (kind == 0) begin
            if (cut_id == id || done_id != id) begin
                fail("an access was cut by a reset that spans no rising clk_reg edge");
            end else if (done_acks != 1 || done_serves != 1) begin
                fail($sformatf("access through a pulse with no rising edge: %0d acknowledges, %0d serves",
                               done_acks, done_serves));
            end else begin
                passed_through[kind] = passed_through[kind] + 1;
            end
        end else if (cut_id == id) begin
            cut_by_reset[kind] = cut_by_reset[kind] + 1;
        end else if (done_id == id) begin
            if (done_acks != 1) begin
                fail($sformatf("%0d acknowledges of one request", done_acks));
            end
            if (drop_mode) begin
                passed_through[kind] = passed_through[kind] + 1;
            end else begin
                held_through[kind] = held_through[kind] + 1;
            end
        end else begin
            fail("the access in flight neither completed nor was cut");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #200000;
        $display("UNIT FAIL (watchdog at 200 us)");
        $fatal(1, "reg_reset_pulse_tb hung");
    end

    integer trial;
    integer kind;
    integer index;
    integer span;
    real    length;
    real    offset;

    initial begin
        for (index = 0; index < 3; index = index + 1) begin
            placed[index] = 0;
            with_access[index] = 0;
            passed_through[index] = 0;
            cut_by_reset[index] = 0;
            held_through[index] = 0;
        end
        model_value[1] = 32'h00000003;
        model_value[2] = 32'h001f1f1f;
        model_value[3] = 32'h00000000;
        for (index = 1; index < 4; index = index + 1) begin
            model_other[index] = 32'd0;
            model_either[index] = 1'b0;
        end

        // Both resets, then the memory initialization
        repeat (8) @(posedge clk_reg);
        #0.3;
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (300) @(posedge clk_core);
        traffic = 1'b1;

        for (trial = 0; trial < 6 * TRIALS; trial = trial + 1) begin
            kind = trial % 3;
            drop_mode = (trial / 3) % 2 == 0;

            // Placed 0 to 5 rising edges into a request, which may follow
            // the last one back to back
            index = cur_id;
            while (cur_id == index) @(posedge clk_reg);
            repeat ($urandom % 6) @(posedge clk_reg);
            length = (trial % 4 == 0) ? LOCKED_PULSE : 0.2 + ($urandom % 3700) / 1000.0;
            case (kind)
                0: begin
                    span = $rtoi((REG_PERIOD - length - 0.04) * 1000.0);
                    offset = 0.02 + ($urandom % (span + 1)) / 1000.0;
                end
                1: begin
                    span = $rtoi((length - 0.04) * 1000.0);
                    offset = REG_PERIOD - 0.02 - ($urandom % (span + 1)) / 1000.0;
                end
                default: begin
                    span = $rtoi((length - 0.04) * 1000.0);
                    offset = REG_PERIOD - 0.02 - ($urandom % (span + 1)) / 1000.0;
                    length = length + REG_PERIOD;
                end
            endcase
            pulse(kind, offset, length);
            repeat (2 + $urandom % 4) @(posedge clk_reg);
        end
        traffic = 1'b0;
        while (busy) @(posedge clk_reg);
        repeat (10) @(posedge clk_reg);

        for (index = 0; index < 3; index = index + 1) begin
            $display("pulses spanning %0d rising edges: %0d placed, %0d with an access, %0d passed through, %0d cut, %0d held through",
                     index, placed[index], with_access[index], passed_through[index], cut_by_reset[index],
                     held_through[index]);
        end
        $display("register port: %0d accesses completed, %0d reads checked, %0d cut, %0d late acknowledges of a cut request, %0d bridge settles checked",
                 completed, reads_checked, cut_count, late_acks, settles);
        if (passed_through[0] == 0 || cut_by_reset[1] == 0 || held_through[1] == 0 || cut_by_reset[2] == 0
            || reads_checked == 0 || settles == 0) begin
            fail("a case was not reached");
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "reg_reset_pulse_tb failed");
        end
    end

endmodule
