// ===========================================================================
// access_probe.sv    Counts of memory accesses and register loads
// ===========================================================================
// Bound into the locked bench's design by tests/unit/access_counts.sh. Each
// probe counts the rising edges of clk_core, the rising edges of the clock
// that reaches a memory or register group, and the edges on which that
// memory is accessed or that group loads. The counts give the clock duty of
// each memory and register group on a run (specification, section 14).
// The probe only reads signals; it drives nothing.

module access_probe #(
    parameter string NAME  = "probe",
    parameter int    WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] event_bits
);

    longint unsigned edges;
    longint unsigned counts [WIDTH];

    initial begin
        edges = 0;
        for (int i = 0; i < WIDTH; i++) counts[i] = 0;
    end

    always @(posedge clk) begin
        edges <= edges + 1;
        for (int i = 0; i < WIDTH; i++) begin
            if (event_bits[i] === 1'b1) counts[i] <= counts[i] + 1;
        end
    end

    final begin
        $write("ACCESS %m %s edges %0d", NAME, edges);
        for (int i = 0; i < WIDTH; i++) $write(" %0d", counts[i]);
        $write("\n");
    end

endmodule

// Coefficient banks: read enable, write enable
bind coef_bank access_probe #(.NAME("bank ren wen"), .WIDTH(2)) u_access_probe (
    .clk (clk), .event_bits ({wen, ren}));

// Delay memory and the 256x128 memories: chip enable, write enable
bind sram_256x32 access_probe #(.NAME("ram32 ce we"), .WIDTH(2)) u_access_probe (
    .clk (clk), .event_bits ({we, ce}));
bind sram_256x128 access_probe #(.NAME("ram128 ce we"), .WIDTH(2)) u_access_probe (
    .clk (clk), .event_bits ({we, ce}));

// Tap line word loads
bind tap_line access_probe #(.NAME("tap shift1 shift3 shift5"), .WIDTH(3)) u_access_probe (
    .clk (clk), .event_bits ({shift5, shift3, shift1}));

// Basis generator: the step strobes that load its registers, and commit
bind basis_gen access_probe #(.NAME("basis est_start step1..12 commit"), .WIDTH(14)) u_access_probe (
    .clk (clk), .event_bits ({commit, step[12:1], est_start}));

// Transmit stream: accepted sample register, reference register, numbering
bind ref_align access_probe #(.NAME("ref start_sample sample_go_read numbering"), .WIDTH(3)) u_access_probe (
    .clk (clk), .event_bits ({restart | numbered, sample_go_read, start_sample}));

// Receive path stages, queue writes and sample count
bind rx_path access_probe #(.NAME("rx sum_strobe sum_second accept in_valid match_valid diff_valid count"),
                            .WIDTH(7)) u_access_probe (
    .clk (clk), .event_bits ({restart | (pulse & counted), diff_valid, match_valid, in_valid, accept, sum_second,
                              sum_strobe}));
bind rx_path access_probe #(.NAME("rx queue entry0..5"), .WIDTH(6)) u_queue_probe (
    .clk (clk), .event_bits ((push_now & ~full) ? (6'd1 << tail) : 6'd0));

// LMS decision and error table entries
bind lms_update access_probe #(.NAME("lms decide err_valid"), .WIDTH(2)) u_access_probe (
    .clk (clk), .event_bits ({err_valid, decide}));
bind lms_update access_probe #(.NAME("lms table entry0..7"), .WIDTH(8)) u_table_probe (
    .clk (clk), .event_bits (err_valid ? (8'd1 << err_num[2:0]) : 8'd0));

// Register file: access capture, read data, DLOAD, ORDERS, readback word
bind reg_file access_probe #(.NAME("regs take serve write_dload done held"), .WIDTH(5)) u_access_probe (
    .clk (clk), .event_bits ({(write_select & out_of_range) | (~write_select & capture_second), done,
                              write_dload, serve, take}));

// Lane accumulators
bind mac_lane access_probe #(.NAME("lane acc_enable"), .WIDTH(1)) u_access_probe (
    .clk (clk), .event_bits (acc_enable));

// Every clock gate: the edges of its input clock and those it passes
bind clock_gate access_probe #(.NAME("gate enable"), .WIDTH(1)) u_access_probe (
    .clk (clk), .event_bits (enable | scan_en));
