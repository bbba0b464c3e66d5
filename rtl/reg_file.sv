// ===========================================================================
// reg_file.sv    Configuration and status registers, core side
// ===========================================================================

module reg_file #(
    parameter LINEAR_TAPS = 32
) (
    input              clk,
    input              rst,

    // Request from the register bridge
    input              core_req,
    input              core_we,
    input       [7:0]  core_addr,
    input       [31:0] core_wdata,
    output reg         core_ack,
    output reg  [31:0] core_rdata,

    // Memory initialization
    output reg         init,
    output      [7:0]  init_addr,

    // Configuration
    output reg         enable,
    output             restart,
    output reg         lms_en,
    output reg  [7:0]  delay,
    output      [14:0] step,
    output reg  [30:0] dload,
    output reg         arm,

    // Status sources
    input              tx_overrun,
    input              rx_overrun,
    input              late,
    input              queue_overflow,
    input              done,
    input              fail,
    input              armed,
    input              busy,
    input       [1:0]  fail_cause,
    input       [31:0] retrain_cycles,
    input       [31:0] t21,
    input       [31:0] t31,
    input       [31:0] t32,

    // Coefficient readback
    input              active_page,
    input              mac_valid,
    input       [4:0]  mac_addr,
    input              bank_busy,
    input       [183:0] bank_rdata,
    output      [3:0]  read_enable,
    output      [4:0]  read_addr
);

    localparam integer TAPS   = LINEAR_TAPS;
    localparam integer COEFS  = TAPS + 16;
    localparam integer PERIOD = (COEFS + 3) / 4;
    localparam integer QLAT   = 3 * PERIOD - 3;

    localparam [7:0] INFO_TAPS   = TAPS;
    localparam [7:0] INFO_PERIOD = PERIOD;
    localparam [7:0] INFO_QLAT   = QLAT;

    localparam [7:0] ADDR_CTRL           = 8'h00;
    localparam [7:0] ADDR_DELAY          = 8'h01;
    localparam [7:0] ADDR_STEP           = 8'h02;
    localparam [7:0] ADDR_DLOAD          = 8'h03;
    localparam [7:0] ADDR_RETRAIN        = 8'h04;
    localparam [7:0] ADDR_STATUS         = 8'h05;
    localparam [7:0] ADDR_RETRAIN_CYCLES = 8'h06;
    localparam [7:0] ADDR_COEF_SEL       = 8'h07;
    localparam [7:0] ADDR_COEF_I         = 8'h08;
    localparam [7:0] ADDR_COEF_Q         = 8'h09;
    localparam [7:0] ADDR_T21            = 8'h0a;
    localparam [7:0] ADDR_T31            = 8'h0b;
    localparam [7:0] ADDR_T32            = 8'h0c;
    localparam [7:0] ADDR_INFO           = 8'h0d;

    // ------------------------------------------------------------------------
    // Initialization
    // ------------------------------------------------------------------------

    reg [7:0] init_count;

    always @(posedge clk) begin
        if (rst) begin
            init <= 1'b1;
            init_count <= 8'd0;
        end else if (init) begin
            init_count <= init_count + 8'd1;
            if (init_count == 8'd255) begin
                init <= 1'b0;
            end
        end
    end

    assign init_addr = init_count;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    wire request;

    sync_2ff #(
        .WIDTH (1)
    ) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (core_req),
        .q   (request)
    );

    wire serve = request & ~core_ack & ~init;
    wire write = serve & core_we;

    always @(posedge clk) begin
        if (rst) begin
            core_ack <= 1'b0;
        end else if (serve) begin
            core_ack <= 1'b1;
        end else if (~request) begin
            core_ack <= 1'b0;
        end
    end

    wire write_ctrl    = write & (core_addr == ADDR_CTRL);
    wire write_delay   = write & (core_addr == ADDR_DELAY);
    wire write_step    = write & (core_addr == ADDR_STEP);
    wire write_dload   = write & (core_addr == ADDR_DLOAD);
    wire write_retrain = write & (core_addr == ADDR_RETRAIN);
    wire write_status  = write & (core_addr == ADDR_STATUS);
    wire write_select  = write & (core_addr == ADDR_COEF_SEL);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg [4:0] step_1;
    reg [4:0] step_3;
    reg [4:0] step_5;

    assign restart = write_ctrl & core_wdata[0] & ~enable;
    assign step = {step_5, step_3, step_1};

    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            lms_en <= 1'b0;
            delay <= 8'd3;
            step_1 <= 5'd31;
            step_3 <= 5'd31;
            step_5 <= 5'd31;
            dload <= 31'd0;
            arm <= 1'b0;
        end else begin
            arm <= write_retrain & core_wdata[0];
            if (write_ctrl) begin
                enable <= core_wdata[0];
                lms_en <= core_wdata[1];
            end
            if (write_delay) begin
                delay <= (core_wdata[7:0] < 8'd3) ? 8'd3 : core_wdata[7:0];
            end
            if (write_step) begin
                step_1 <= core_wdata[4:0];
                step_3 <= core_wdata[12:8];
                step_5 <= core_wdata[20:16];
            end
            if (write_dload) begin
                dload <= core_wdata[30:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Sticky bits 3 to 8; an event in the cycle of a clearing write wins
    reg  [8:3] sticky;

    wire [8:3] events = {queue_overflow, late, rx_overrun, tx_overrun, fail, done};
    wire [8:3] clears = write_status ? core_wdata[8:3] : 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            sticky <= 6'd0;
        end else begin
            sticky <= (sticky & ~clears) | events;
        end
    end

    wire [31:0] status_word = {21'd0, fail_cause, sticky, busy, armed, init};

    // ------------------------------------------------------------------------
    // Coefficient readback
    // ------------------------------------------------------------------------

    reg  [5:0]  coef_sel;
    reg         hold_valid;
    reg  [45:0] held;
    reg         pending;
    reg         capture_first;
    reg         capture_second;

    wire [1:0]  target_lane = coef_sel[1:0];
    wire [4:0]  target_addr = {active_page, coef_sel[5:2]};
    wire        lane_hit = pending & mac_valid & (mac_addr == target_addr);
    wire        idle_read = pending & ~lane_hit & ~bank_busy;
    wire        out_of_range = (core_wdata[5:0] >= COEFS);

    always @(posedge clk) begin
        if (rst) begin
            coef_sel <= 6'd0;
            hold_valid <= 1'b0;
            held <= 46'd0;
            pending <= 1'b0;
            capture_first <= 1'b0;
            capture_second <= 1'b0;
        end else begin
            capture_first <= lane_hit | idle_read;
            capture_second <= capture_first;
            if (write_select) begin
                coef_sel <= core_wdata[5:0];
                hold_valid <= out_of_range;
                pending <= ~out_of_range;
                if (out_of_range) begin
                    held <= 46'd0;
                end
            end else begin
                if (lane_hit | idle_read) begin
                    pending <= 1'b0;
                end
                if (capture_second) begin
                    held <= bank_rdata[46*target_lane +: 46];
                    hold_valid <= 1'b1;
                end
            end
        end
    end

    assign read_enable = idle_read ? (4'd1 << target_lane) : 4'd0;
    assign read_addr = target_addr;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (core_addr)
            ADDR_CTRL:           read_value = {30'd0, lms_en, enable};
            ADDR_DELAY:          read_value = {24'd0, delay};
            ADDR_STEP:           read_value = {11'd0, step_5, 3'd0, step_3, 3'd0, step_1};
            ADDR_DLOAD:          read_value = {1'b0, dload};
            ADDR_RETRAIN:        read_value = {30'd0, busy, armed};
            ADDR_STATUS:         read_value = status_word;
            ADDR_RETRAIN_CYCLES: read_value = retrain_cycles;
            ADDR_COEF_SEL:       read_value = {hold_valid, 25'd0, coef_sel};
            ADDR_COEF_I:         read_value = {{9{held[45]}}, held[45:23]};
            ADDR_COEF_Q:         read_value = {{9{held[22]}}, held[22:0]};
            ADDR_T21:            read_value = t21;
            ADDR_T31:            read_value = t31;
            ADDR_T32:            read_value = t32;
            ADDR_INFO:           read_value = {8'd0, INFO_QLAT, INFO_PERIOD, INFO_TAPS};
            default:             read_value = 32'd0;
        endcase
    end

    // Read data register, no reset, so that an acknowledge crossing during a
    // core reset still carries the word read before it.
    always @(posedge clk) begin
        if (serve) begin
            core_rdata <= read_value;
        end
    end

endmodule
