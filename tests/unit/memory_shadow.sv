// ===========================================================================
// memory_shadow.sv    Ungated shadow copy check of the memory macros
// ===========================================================================

// The shadow follows the wrapper's pins on every rising edge of the wrapper's
// own clock, with the macro's semantics: an enabled read takes the word from
// before a write of the same edge, and a write replaces the whole word. The
// macro's array and read output are compared with it at the falling edge,
// after every rising edge has settled. A word is known once it was written or
// once it held a known value at the first edge. A word that differs is
// reported and taken from the macro again, so each divergence counts once.
// The module only reads signals and drives nothing.

module memory_shadow #(
    parameter int ADDR_BITS = 8,
    parameter int WIDTH     = 32
) (
    input                 clk,
    input                 read_enable,
    input [ADDR_BITS-1:0] read_addr,
    input                 write_enable,
    input [ADDR_BITS-1:0] write_addr,
    input [WIDTH-1:0]     write_data,
    input [WIDTH-1:0]     macro_rdata
);

    localparam int DEPTH       = 1 << ADDR_BITS;
    localparam int PRINT_LIMIT = 8;

    logic [WIDTH-1:0]     shadow [DEPTH];
    bit                   known [DEPTH];
    logic [WIDTH-1:0]     shadow_rdata;
    bit                   rdata_known = 1'b0;
    logic [ADDR_BITS-1:0] rdata_addr;
    bit                   started = 1'b0;

    longint unsigned edges = 0;
    longint unsigned reads = 0;
    longint unsigned writes = 0;
    longint unsigned reads_checked = 0;
    longint unsigned mismatches = 0;

    // Cover counts: edges with a read and a write, the longest run of edges
    // with a write of nonzero data, reads of the word written at the edge
    // before, whole-array runs of zero writes, and zero writes over a known
    // nonzero word
    longint unsigned overlap = 0;
    longint unsigned write_run = 0;
    longint unsigned burst = 0;
    longint unsigned read_after_write = 0;
    longint unsigned zero_run = 0;
    longint unsigned fills = 0;
    longint unsigned cleared = 0;
    bit                   wrote_before = 1'b0;
    logic [ADDR_BITS-1:0] written_before;

    // Wrapper path, the bound instance's path without its own name
    string wrapper;

    initial begin
        string path;
        string name;
        path = $sformatf("%m");
        name = ".u_memory_shadow";
        wrapper = path;
        for (int i = path.len() - name.len(); i > 0; i--) begin
            if (path.substr(i, i + name.len() - 1) == name) begin
                wrapper = path.substr(0, i - 1);
                break;
            end
        end
    end

    function automatic void report(input string text);
        mismatches++;
        if (mismatches <= PRINT_LIMIT)
            $display("UNIT FAIL %s edge %0d: %s", wrapper, edges, text);
        if (mismatches == PRINT_LIMIT)
            $display("UNIT FAIL %s: further mismatches are counted, not printed", wrapper);
    endfunction

    // ------------------------------------------------------------------------
    // Shadow update on the ungated clock
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!started) begin
            for (int i = 0; i < DEPTH; i++) begin
                shadow[i] = u_macro.mem[i];
                known[i] = !$isunknown(u_macro.mem[i]);
            end
            started = 1'b1;
        end
        edges++;

        // Read before the write of the same edge
        if (read_enable !== 1'b0) begin
            reads++;
            if (wrote_before && read_addr === written_before) read_after_write++;
            rdata_addr = read_addr;
            rdata_known = read_enable === 1'b1 && !$isunknown(read_addr) && known[read_addr];
            if (rdata_known) begin
                shadow_rdata = shadow[read_addr];
            end
        end

        // Cover counts of this edge's write
        if (read_enable === 1'b1 && write_enable === 1'b1) overlap++;
        wrote_before = write_enable === 1'b1;
        written_before = write_addr;
        write_run = (wrote_before && write_data !== '0) ? write_run + 1 : 0;
        if (write_run > burst) burst = write_run;
        zero_run = (wrote_before && write_data === '0) ? zero_run + 1 : 0;
        if (zero_run == DEPTH) fills++;
        if (wrote_before && write_data === '0 && !$isunknown(write_addr) && known[write_addr] &&
                shadow[write_addr] !== '0) cleared++;

        // An unknown enable or address leaves every word unknown
        if (write_enable !== 1'b0) begin
            writes++;
            if (write_enable !== 1'b1 || $isunknown(write_addr)) begin
                for (int i = 0; i < DEPTH; i++) begin
                    known[i] = 1'b0;
                end
            end else begin
                shadow[write_addr] = write_data;
                known[write_addr] = !$isunknown(write_data);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compare after the edge
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        if (started) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (known[i] && u_macro.mem[i] !== shadow[i]) begin
                    report($sformatf("word %0d macro %h shadow %h", i, u_macro.mem[i], shadow[i]));
                    shadow[i] = u_macro.mem[i];
                    known[i] = !$isunknown(u_macro.mem[i]);
                end
            end
            if (rdata_known) begin
                reads_checked++;
                if (macro_rdata !== shadow_rdata) begin
                    report($sformatf("read data of word %0d macro %h shadow %h", rdata_addr, macro_rdata,
                                     shadow_rdata));
                    shadow_rdata = macro_rdata;
                    rdata_known = !$isunknown(macro_rdata);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    // +memory_idle=A,B names the wrappers, by a part of their path, that may
    // see no write in a run. Every other wrapper must see one, so that a
    // checker that was never reached cannot pass.
    function automatic bit idle_allowed();
        string list;
        string part;
        int    start;
        if (!$value$plusargs("memory_idle=%s", list)) return 1'b0;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                part = list.substr(start, i - 1);
                start = i + 1;
                for (int j = 0; part.len() > 0 && j + part.len() <= wrapper.len(); j++) begin
                    if (wrapper.substr(j, j + part.len() - 1) == part) return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    final begin
        for (int i = 0; i < DEPTH; i++) begin
            if (started && known[i] && u_macro.mem[i] !== shadow[i])
                report($sformatf("word %0d macro %h shadow %h at the end", i, u_macro.mem[i], shadow[i]));
        end
        $write("SHADOW %s edges %0d reads %0d writes %0d read_checks %0d mismatches %0d",
               wrapper, edges, reads, writes, reads_checked, mismatches);
        $display(" overlap %0d burst %0d read_after_write %0d fills %0d cleared %0d", overlap, burst,
                 read_after_write, fills, cleared);
        if (writes == 0 && !idle_allowed())
            $display("UNIT FAIL %s saw no write", wrapper);
    end

endmodule

// Coefficient banks, with separate read and write ports
bind coef_bank memory_shadow #(.ADDR_BITS(5), .WIDTH(46)) u_memory_shadow (
    .clk          (clk),
    .read_enable  (ren),
    .read_addr    (raddr),
    .write_enable (wen),
    .write_addr   (waddr),
    .write_data   (wdata),
    .macro_rdata  (u_macro.rdata_out)
);

// Delay memory and 256x128 memories, one port each
bind sram_256x32 memory_shadow #(.ADDR_BITS(8), .WIDTH(32)) u_memory_shadow (
    .clk          (clk),
    .read_enable  (ce),
    .read_addr    (addr),
    .write_enable (ce & we),
    .write_addr   (addr),
    .write_data   (wdata),
    .macro_rdata  (u_macro.rd_out)
);

bind sram_256x128 memory_shadow #(.ADDR_BITS(8), .WIDTH(128)) u_memory_shadow (
    .clk          (clk),
    .read_enable  (ce),
    .read_addr    (addr),
    .write_enable (ce & we),
    .write_addr   (addr),
    .write_data   (wdata),
    .macro_rdata  (u_macro.rd_out)
);
