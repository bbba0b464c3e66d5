// ===========================================================================
// reg_bridge.sv    Register port bridge, register clock side
// ===========================================================================

module reg_bridge (
    input         clk_reg,
    input         rst_reg,
    input         rst_core_n,
    input         scan_mode,

    input         reg_req,
    input         reg_we,
    input  [7:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,

    output        core_req,
    output        core_we,
    output [7:0]  core_addr,
    output [31:0] core_wdata,
    input         core_ack,
    input  [31:0] core_rdata
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] REQUEST = 2'd1;
    localparam [1:0] RELEASE = 2'd2;
    localparam [1:0] SETTLE  = 2'd3;

    // Low samples of the acknowledge needed after a register-port reset
    localparam [1:0] SETTLE_LAST = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  settle_count;
    reg         request;
    reg         ack_pulse;
    reg         write_flag;
    reg  [7:0]  address;
    reg  [31:0] write_data;
    reg  [31:0] read_data;

    wire        core_rst;
    wire        ack_seen;
    wire        ack_taken;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    reset_sync u_core_rst_sync (
        .clk         (clk_reg),
        .rst_n_async (rst_core_n),
        .scan_mode   (scan_mode),
        .rst         (core_rst)
    );

    // Not reset, so that it keeps following the core's acknowledge while
    // this side is in reset.
    sync_2ff #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (core_ack),
        .q   (ack_seen)
    );

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // An acknowledge seen while the core reset shows is not taken. The core
    // reset clears it, and the request stays raised until the core serves
    // it again after its initialization.
    assign ack_taken = !rst_reg && state == REQUEST && ack_seen && !core_rst && reg_req;

    // A request dropped by a register-port reset may still be served by the
    // core, and its acknowledge then reaches this side up to three cycles
    // after the reset edge. SETTLE waits for four low samples in a row so
    // that such an acknowledge is never taken for the next request.
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            state <= SETTLE;
            settle_count <= 2'd0;
            request <= 1'b0;
            ack_pulse <= 1'b0;
        end else begin
            ack_pulse <= 1'b0;
            case (state)
                IDLE: begin
                    if (reg_req) begin
                        request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    // A master drops its request only in a register-port
                    // reset, which this side sees two edges late. The access
                    // is abandoned there, so that its acknowledge can never
                    // complete the request raised after the reset.
                    if (!reg_req) begin
                        request <= 1'b0;
                        settle_count <= 2'd0;
                        state <= SETTLE;
                    end else if (ack_taken) begin
                        ack_pulse <= 1'b1;
                        request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!ack_seen) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (ack_seen) begin
                        settle_count <= 2'd0;
                    end else if (settle_count == SETTLE_LAST) begin
                        state <= IDLE;
                    end else begin
                        settle_count <= settle_count + 2'd1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Request and read data registers, no reset
    // ------------------------------------------------------------------------

    always @(posedge clk_reg) begin
        if (state == IDLE && reg_req) begin
            write_flag <= reg_we;
            address <= reg_addr;
            write_data <= reg_wdata;
        end
    end

    // The core holds its read data while its acknowledge is high.
    always @(posedge clk_reg) begin
        if (ack_taken && !write_flag) begin
            read_data <= core_rdata;
        end
    end

    assign reg_ack = ack_pulse;
    assign reg_rdata = read_data;
    assign core_req = request;
    assign core_we = write_flag;
    assign core_addr = address;
    assign core_wdata = write_data;

endmodule
