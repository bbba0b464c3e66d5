// ===========================================================================
// reg_reset_probe.sv    Register-port reset pulses seen in the top bench
// ===========================================================================

`timescale 1ns / 1ps

// Bound into the top-level testbench, it prints one PULSE line for every
// rst_reg_n pulse after the power-on reset. The bench is not changed. An
// acknowledge is counted for the request that was raised when the pulse
// began, up to 64 ns after its end or to the next pulse.
module reg_reset_probe;

    localparam realtime WINDOW = 64.0;

    // ------------------------------------------------------------------------
    // Current pulse
    // ------------------------------------------------------------------------

    integer  pulses = 0;
    bit      open = 1'b0;
    bit      low = 1'b0;
    realtime start_time = 0.0;
    realtime end_time = 0.0;
    integer  start_cycle = 0;
    integer  rising = 0;
    integer  falling = 0;
    integer  request = -1;
    bit      request_we = 1'b0;
    bit      request_held = 1'b0;
    bit      request_done = 1'b0;
    integer  aborted_before = 0;
    integer  cut_acks_before = 0;
    bit      bridge_reset = 1'b0;
    bit      bridge_abandon = 1'b0;
    integer  acks = 0;

    task automatic report;
        string kind;
        string master;
        kind = (request < 0) ? "-" : (request_we ? "W" : "R");
        if (request < 0) begin
            master = "none";
        end else if (dsic_tb.ops_aborted > aborted_before) begin
            master = "cut";
        end else if (request_done) begin
            master = "done";
        end else begin
            master = request_held ? "held" : "kept";
        end
        $display("PULSE %0d start %.3f cycle %0d length %.3f rising %0d falling %0d request %s master %s bridge_reset %0d abandon %0d acks %0d late_acks %0d",
                 pulses, start_time, start_cycle, end_time - start_time, rising, falling, kind, master,
                 bridge_reset, bridge_abandon, acks, dsic_tb.cut_acks - cut_acks_before);
        open = 1'b0;
    endtask

    always @(negedge dsic_tb.rst_reg_n) begin
        if ($realtime > 0.0) begin
            if (open) begin
                report();
            end
            pulses = pulses + 1;
            open = 1'b1;
            low = 1'b1;
            start_time = $realtime;
            start_cycle = dsic_tb.cycle;
            rising = 0;
            falling = 0;
            request = dsic_tb.reg_req ? dsic_tb.op_now : -1;
            request_we = dsic_tb.reg_we;
            request_held = (request >= 0) && ((dsic_tb.op_mode[request] & 2) != 0);
            request_done = (request >= 0) && dsic_tb.reg_ack;
            aborted_before = dsic_tb.ops_aborted;
            cut_acks_before = dsic_tb.cut_acks;
            bridge_reset = 1'b0;
            bridge_abandon = 1'b0;
            acks = 0;
        end
    end

    always @(posedge dsic_tb.rst_reg_n) begin
        if (open) begin
            low = 1'b0;
            end_time = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Edges and the bridge during the pulse and the window after it
    // ------------------------------------------------------------------------

    always @(posedge dsic_tb.clk_reg) begin
        if (open) begin
            if (low) begin
                rising = rising + 1;
            end else if ($realtime > end_time + WINDOW) begin
                report();
            end
        end
        if (open) begin
            if (dsic_tb.dut.u_reg_bridge.rst_reg) begin
                bridge_reset = 1'b1;
            end else if (dsic_tb.dut.u_reg_bridge.state == 2'd1 && !dsic_tb.reg_req) begin
                bridge_abandon = 1'b1;
            end
        end
    end

    // The master takes an acknowledge at the next falling edge, so the
    // request is still its current one when reg_ack rises.
    always @(posedge dsic_tb.reg_ack) begin
        if (open && request >= 0 && dsic_tb.op_now == request) begin
            acks = acks + 1;
        end
    end

    always @(negedge dsic_tb.clk_reg) begin
        if (open && low) begin
            falling = falling + 1;
        end
    end

    final begin
        if (open) begin
            report();
        end
        $display("PULSES %0d", pulses);
    end

endmodule

bind dsic_tb reg_reset_probe u_reg_reset_probe ();
