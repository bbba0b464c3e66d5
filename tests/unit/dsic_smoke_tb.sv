// ===========================================================================
// dsic_smoke_tb.sv    Top-level smoke testbench against the model
// ===========================================================================

`timescale 1ps / 1ps

module dsic_smoke_tb #(
    parameter TAPS = 32
);

    localparam integer COEFS      = TAPS + 16;
    localparam integer MAX_LINES  = 131072;
    localparam integer MAX_WRITES = 64;
    localparam integer MAX_READS  = 512;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk_core takes its period in ps from the case's clock.hex, if any
    reg     clk_core = 1'b0;
    reg     clk_reg = 1'b0;
    integer core_period = 1000;

    initial begin
        string     path;
        reg [31:0] period_words [0:0];
        if ($value$plusargs("case=%s", path) && has_file({path, "/clock.hex"})) begin
            $readmemh({path, "/clock.hex"}, period_words);
            core_period = period_words[0];
        end
        forever begin
            #(core_period / 2) clk_core = 1'b1;
            #(core_period - core_period / 2) clk_core = 1'b0;
        end
    end

    always #1930 clk_reg = ~clk_reg;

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

    integer errors = 0;
    integer outputs_checked = 0;
    integer words_checked = 0;

    // Serve edge of each access, as a cycle line of the case. A read returns
    // the state of the cycle before that edge, which is kept with it.
    integer    edge_count = 0;
    integer    stream_origin = 0;
    integer    serve_line = 0;
    reg [31:0] serve_status = 32'd0;
    reg        port_claimed = 1'b0;

    always @(posedge clk_core) begin
        edge_count <= edge_count + 1;
    end

    always @(negedge clk_core) begin
        if (u_dut.u_reg_file.serve) begin
            serve_line = edge_count - stream_origin + 1;
            serve_status = u_dut.u_reg_file.status_word;
        end
    end

    task automatic claim_port;
        while (port_claimed) begin
            @(negedge clk_reg);
        end
        port_claimed = 1'b1;
    endtask

    task automatic register_access(input we, input [7:0] addr, input [31:0] data, output [31:0] value);
        integer wait_cycles;
        claim_port();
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
                $display("TIMEOUT register access %02x", addr);
                errors = errors + 1;
                break;
            end
            @(posedge clk_reg);
        end
        value = reg_rdata;
        @(negedge clk_reg);
        reg_req = 1'b0;
        port_claimed = 1'b0;
    endtask

    task automatic register_write(input [7:0] addr, input [31:0] data);
        reg [31:0] unused;
        register_access(1'b1, addr, data, unused);
    endtask

    task automatic register_read(input [7:0] addr, output [31:0] value);
        register_access(1'b0, addr, 32'd0, value);
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    reg [39:0]  config_words [0:15];
    reg [83:0]  cycle_words [0:MAX_LINES-1];
    reg [31:0]  length_words [0:0];
    reg [135:0] write_words [0:MAX_WRITES-1];
    reg [47:0]  burst_words [0:15];
    reg [31:0]  cycles_words [0:0];
    reg [127:0] commit_words [0:0];
    reg [45:0]  solution_words [0:63];
    reg [45:0]  coef_words [0:63];
    reg [31:0]  status_words [0:0];

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    integer current_line = -1;

    function automatic bit has_file(input string name);
        integer handle;
        handle = $fopen(name, "r");
        if (handle != 0) begin
            $fclose(handle);
        end
        has_file = (handle != 0);
    endfunction

    // ------------------------------------------------------------------------
    // Training path boundary, played from the model's retrain
    // ------------------------------------------------------------------------

    // For a case with a retrain the bench drives the boundary of section 10.2
    // of the specification: ARMED until the marked sample, the model's
    // solution written to the idle page before any LMS write, lms_block and
    // commit one cycle after est_start, and the new transform throughout.
    reg         boundary_on = 1'b0;
    reg         drive_armed = 1'b0;
    reg         drive_block = 1'b0;
    reg         drive_commit = 1'b0;
    reg         committed = 1'b0;
    reg         drive_cw_valid = 1'b0;
    reg  [1:0]  drive_cw_lane = 2'd0;
    reg  [4:0]  drive_cw_addr = 5'd0;
    reg  [45:0] drive_cw_data = 46'd0;
    integer     commit_first = 0;
    integer     commit_point = 0;

    task automatic start_boundary;
        commit_first = commit_words[0][127:112];
        commit_point = commit_words[0][111:96];
        boundary_on = 1'b1;
        drive_armed = 1'b1;
        force u_dut.armed = drive_armed;
        force u_dut.busy = 1'b0;
        force u_dut.fail = 1'b0;
        force u_dut.fail_cause = 2'd0;
        force u_dut.lms_block = drive_block;
        force u_dut.commit = drive_commit;
        force u_dut.done = drive_commit;
        force u_dut.new_t21 = commit_words[0][95:64];
        force u_dut.new_t31 = commit_words[0][63:32];
        force u_dut.new_t32 = commit_words[0][31:0];
        force u_dut.cw_valid = drive_cw_valid;
        force u_dut.cw_lane = drive_cw_lane;
        force u_dut.cw_addr = drive_cw_addr;
        force u_dut.cw_data = drive_cw_data;
    endtask

    always @(posedge clk_core) begin
        if (boundary_on) begin
            if (u_dut.train_start) begin
                drive_armed <= 1'b0;
                force u_dut.armed = 1'b0;
            end
            drive_block <= u_dut.est_start && u_dut.est_num >= commit_first && u_dut.est_num < commit_point + 6;
            drive_commit <= u_dut.est_start && u_dut.est_num >= commit_point && !committed;
            if (u_dut.est_start && u_dut.est_num >= commit_point) begin
                committed <= 1'b1;
            end
            drive_cw_valid <= (current_line >= 0 && current_line < COEFS);
            drive_cw_lane <= current_line[1:0];
            drive_cw_addr <= {1'b1, current_line[5:2]};
            drive_cw_data <= solution_words[current_line[5:0]];
        end
    end

    // The simulator takes a new value of a forced net's expression only when
    // a clocked process next reads the net, so a clock gate's enable latch,
    // open while the clock is low, would see it one cycle late. The forces
    // that follow the drive registers are therefore made again at each
    // falling edge.
    always @(negedge clk_core) begin
        if (boundary_on) begin
            force u_dut.armed = drive_armed;
            force u_dut.lms_block = drive_block;
            force u_dut.commit = drive_commit;
            force u_dut.done = drive_commit;
            force u_dut.cw_valid = drive_cw_valid;
            force u_dut.cw_lane = drive_cw_lane;
            force u_dut.cw_addr = drive_cw_addr;
            force u_dut.cw_data = drive_cw_data;
        end
    end

    // A write that carries a window of lines must be served inside it, the
    // span over which the model's outcome does not depend on its edge.
    task automatic stream_writes;
        integer index;
        integer earliest;
        integer latest;
        for (index = 0; index < MAX_WRITES && write_words[index] !== {136{1'b1}}; index = index + 1) begin
            while (current_line < write_words[index][71:40]) begin
                @(negedge clk_core);
            end
            register_write(write_words[index][39:32], write_words[index][31:0]);
            earliest = write_words[index][135:104];
            latest = write_words[index][103:72];
            if (latest != 0) begin
                $display("write %0d of %02x served at line %0d, window %0d to %0d", index,
                         write_words[index][39:32], serve_line, earliest, latest);
                if (serve_line < earliest || serve_line > latest) begin
                    $display("write %0d served outside its window", index);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Retrain status reads
    // ------------------------------------------------------------------------

    // Bursts of back-to-back reads, STATUS and RETRAIN in turn. From the ARM
    // write on, every STATUS word must show ARMED, BUSY, DONE or FAIL, never
    // ARMED with BUSY, and FAIL_CAUSE only with FAIL. A RETRAIN read must
    // agree with STATUS of the cycle in which it was served.
    integer    reads_checked = 0;
    integer    read_lines [0:MAX_READS-1];
    reg [7:0]  read_addrs [0:MAX_READS-1];
    reg [31:0] read_values [0:MAX_READS-1];
    integer    outcome_edges [0:3];
    integer    outcomes = 0;
    reg        outcome_seen = 1'b0;

    always @(negedge clk_core) begin
        if ((u_dut.u_reg_file.status_word[4:3] != 2'd0) && !outcome_seen && outcomes < 4) begin
            outcome_edges[outcomes] = edge_count - stream_origin;
            outcomes = outcomes + 1;
        end
        outcome_seen = (u_dut.u_reg_file.status_word[4:3] != 2'd0);
    end

    function automatic string status_fault(input [31:0] word);
        string faults [$];
        faults = {};
        if (word[4:1] == 4'd0) begin
            faults.push_back("neither ARMED, BUSY, DONE nor FAIL");
        end
        if (word[1] && word[2]) begin
            faults.push_back("ARMED with BUSY");
        end
        if (word[10:9] != 2'd0 && !word[4]) begin
            faults.push_back("FAIL_CAUSE without FAIL");
        end
        status_fault = "";
        foreach (faults[index]) begin
            status_fault = {status_fault, (index > 0) ? " and " : " ", faults[index]};
        end
    endfunction

    task automatic check_read(input [7:0] addr, input [31:0] value);
        string fault;
        if (addr == 8'h05) begin
            fault = status_fault(value);
            if (fault != "") begin
                $display("line %0d: STATUS read %08x,%s", serve_line, value, fault);
                errors = errors + 1;
            end
        end else begin
            fault = status_fault(serve_status);
            if (value !== {30'd0, serve_status[2:1]}) begin
                $display("line %0d: RETRAIN read %08x, STATUS of the same cycle %08x", serve_line, value, serve_status);
                errors = errors + 1;
            end else if (fault != "") begin
                $display("line %0d: RETRAIN read %08x, STATUS of the same cycle %08x,%s", serve_line, value,
                         serve_status, fault);
                errors = errors + 1;
            end
        end
        if (reads_checked < MAX_READS) begin
            read_lines[reads_checked] = serve_line;
            read_addrs[reads_checked] = addr;
            read_values[reads_checked] = value;
        end
        reads_checked = reads_checked + 1;
    endtask

    task automatic read_burst(input integer count);
        integer index;
        integer wait_cycles;
        claim_port();
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = 8'h05;
        for (index = 0; index < count; index = index + 1) begin
            wait_cycles = 0;
            @(posedge clk_reg);
            while (!reg_ack && wait_cycles < 400) begin
                wait_cycles = wait_cycles + 1;
                @(posedge clk_reg);
            end
            if (!reg_ack) begin
                $display("TIMEOUT status read");
                errors = errors + 1;
                break;
            end
            check_read(reg_addr, reg_rdata);

            // The next request follows in the cycle after the acknowledge
            @(negedge clk_reg);
            reg_addr = (reg_addr == 8'h05) ? 8'h04 : 8'h05;
        end
        reg_req = 1'b0;
        port_claimed = 1'b0;
    endtask

    task automatic stream_reads;
        integer index;
        for (index = 0; index < 16 && burst_words[index] !== {48{1'b1}}; index = index + 1) begin
            while (current_line < burst_words[index][47:16]) begin
                @(negedge clk_core);
            end
            read_burst(burst_words[index][15:0]);
        end
    endtask

    // Each DONE or FAIL edge must have a read served in the cycle before it,
    // where BUSY is the only bit that can show the retrain.
    task automatic read_cover;
        integer outcome;
        integer index;
        integer offset;
        integer near [-4:4];
        string  text;
        if (outcomes == 0) begin
            $display("no DONE or FAIL edge seen");
            errors = errors + 1;
        end
        for (outcome = 0; outcome < outcomes; outcome = outcome + 1) begin
            for (offset = -4; offset <= 4; offset = offset + 1) begin
                near[offset] = 0;
            end
            for (index = 0; index < reads_checked && index < MAX_READS; index = index + 1) begin
                offset = read_lines[index] - outcome_edges[outcome];
                if (offset >= -4 && offset <= 4) begin
                    near[offset] = near[offset] + 1;
                end
                if (offset >= -40 && offset <= 40) begin
                    $display("read of %s served at edge %0d of the outcome: %08x",
                             (read_addrs[index] == 8'h05) ? "STATUS " : "RETRAIN", offset, read_values[index]);
                end
            end
            text = "";
            for (offset = -4; offset <= 4; offset = offset + 1) begin
                text = {text, $sformatf(" %0d", near[offset])};
            end
            $display("outcome edge at line %0d, reads served at edges -4 to +4 of it:%s", outcome_edges[outcome], text);
            if (near[0] == 0) begin
                $display("no read served in the cycle before the outcome edge at line %0d", outcome_edges[outcome]);
                errors = errors + 1;
            end
        end
    endtask

    task automatic run_case(input string path);
        integer line;
        integer lines;
        integer k;
        integer polls;
        integer output_errors;
        reg [83:0] word;
        reg [83:0] previous;
        reg [31:0] value;
        reg [31:0] value_q;
        reg [45:0] held;

        for (line = 0; line < 16; line = line + 1) begin
            config_words[line] = 40'hff_ffffffff;
        end
        for (line = 0; line < MAX_LINES; line = line + 1) begin
            cycle_words[line] = 84'd0;
        end
        $readmemh({path, "/config.hex"}, config_words);
        $readmemh({path, "/cycles.hex"}, cycle_words);
        $readmemh({path, "/length.hex"}, length_words);
        for (line = 0; line < MAX_WRITES; line = line + 1) begin
            write_words[line] = {136{1'b1}};
        end
        $readmemh({path, "/writes.hex"}, write_words);
        for (line = 0; line < 16; line = line + 1) begin
            burst_words[line] = {48{1'b1}};
        end
        if (has_file({path, "/reads.hex"})) begin
            $readmemh({path, "/reads.hex"}, burst_words);
        end
        cycles_words[0] = 32'hffffffff;
        if (has_file({path, "/retrain.hex"})) begin
            $readmemh({path, "/retrain.hex"}, cycles_words);
        end
        commit_words[0] = {128{1'b1}};
        if (has_file({path, "/commit.hex"})) begin
            $readmemh({path, "/commit.hex"}, commit_words);
            $readmemh({path, "/solution.hex"}, solution_words);
        end
        $readmemh({path, "/coef.hex"}, coef_words);
        $readmemh({path, "/status.hex"}, status_words);
        output_errors = 0;
        lines = length_words[0];
        if (lines < 100 || lines > MAX_LINES) begin
            $display("bad case length %0d", lines);
            errors = errors + 1;
            lines = 0;
        end

        // Reset both domains
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (8) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        repeat (2) @(posedge clk_reg);

        // Configuration, served once the initialization is over
        for (line = 0; line < 16 && config_words[line] !== 40'hff_ffffffff; line = line + 1) begin
            register_write(config_words[line][39:32], config_words[line][31:0]);
        end
        repeat (20) @(posedge clk_core);

        // Streams, with register writes started at their lines
        previous = 84'd0;
        fork
            stream_writes();
            stream_reads();
        join_none
        if (commit_words[0] !== {128{1'b1}}) begin
            start_boundary();
        end
        for (line = 0; line < lines; line = line + 1) begin
            current_line = line;
            @(negedge clk_core);
            if (line > 0) begin
                if (can_valid !== previous[28]) begin
                    if (output_errors < 20) begin
                        $display("line %0d: can_valid %b, expected %b", line - 1, can_valid, previous[28]);
                    end
                    output_errors = output_errors + 1;
                end else if (previous[28] && can_data !== previous[27:0]) begin
                    if (output_errors < 20) begin
                        $display("line %0d: can_data %07x, expected %07x", line - 1, can_data, previous[27:0]);
                    end
                    output_errors = output_errors + 1;
                end else if (previous[28]) begin
                    outputs_checked = outputs_checked + 1;
                end
            end
            if (line == 0) begin
                stream_origin = edge_count + 1;
            end
            word = cycle_words[line];
            tx_valid = word[83];
            tx_train = word[82];
            tx_data = word[81:58];
            rx_valid = word[57];
            rx_data = word[56:29];
            previous = word;
        end
        @(negedge clk_core);
        tx_valid = 1'b0;
        rx_valid = 1'b0;
        if (output_errors > 0) begin
            $display("%0d outputs differ", output_errors);
            errors = errors + output_errors;
        end
        repeat (100) @(posedge clk_core);

        // Coefficients and status
        for (k = 0; k < COEFS; k = k + 1) begin
            register_write(8'h07, k);
            value = 32'd0;
            polls = 0;
            while (!value[31] && polls < 50) begin
                register_read(8'h07, value);
                polls = polls + 1;
            end
            if (!value[31]) begin
                $display("coefficient %0d: HOLD_VALID never set", k);
                errors = errors + 1;
            end
            register_read(8'h08, value);
            register_read(8'h09, value_q);
            held = {value[22:0], value_q[22:0]};
            if (value !== {{9{held[45]}}, held[45:23]} || value_q !== {{9{held[22]}}, held[22:0]}) begin
                $display("coefficient %0d: readback not sign-extended", k);
                errors = errors + 1;
            end
            if (held !== coef_words[k]) begin
                $display("coefficient %0d: %012x, expected %012x", k, held, coef_words[k]);
                errors = errors + 1;
            end else begin
                words_checked = words_checked + 1;
            end
        end
        register_read(8'h05, value);
        if (value !== status_words[0]) begin
            $display("status %03x, expected %03x", value, status_words[0]);
            errors = errors + 1;
        end
        if (cycles_words[0] !== 32'hffffffff) begin
            register_read(8'h06, value);
            if (value !== cycles_words[0]) begin
                $display("RETRAIN_CYCLES %0d, expected %0d", value, cycles_words[0]);
                errors = errors + 1;
            end
        end
        if (burst_words[0] !== {48{1'b1}}) begin
            read_cover();
            $display("%0d STATUS and RETRAIN reads checked", reads_checked);
        end
        $display("%0d cycles, %0d outputs and %0d coefficient words checked", lines, outputs_checked, words_checked);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string case_path;

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("no +case given");
            errors = errors + 1;
        end else begin
            run_case(case_path);
        end
        if (outputs_checked < 30 || words_checked < COEFS) begin
            $display("TOO FEW checks");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
            $fatal(1, "dsic_smoke_tb failed");
        end
    end

endmodule
