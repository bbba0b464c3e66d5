// ===========================================================================
// reg_file.sv    Configuration and status registers, core side
// ===========================================================================

module reg_file #(
    parameter LINEAR_TAPS = 32
) (
    input              clk,
    input              rst,
    input              scan_en,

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
    output reg         drop_enable,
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
    input       [15:0] drop_mask,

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
    localparam [7:0] ADDR_ORDERS         = 8'h0e;
    localparam [7:0] ADDR_ORDER_CTRL     = 8'h0f;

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

    // The request's address and data are taken into the core domain one
    // cycle before the access, so that no path runs from the clk_reg flops
    // through the register decode. They are stable while the request is up.
    reg         taken;
    reg  [7:0]  access_addr;
    reg         access_we;
    reg  [31:0] access_wdata;
    wire        take = request & ~core_ack & ~init & ~taken;

    always @(posedge clk) begin
        if (rst) begin
            taken <= 1'b0;
        end else begin
            taken <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            access_addr <= core_addr;
            access_we <= core_we;
            access_wdata <= core_wdata;
        end
    end

    wire serve = taken;
    wire write = serve & access_we;

    always @(posedge clk) begin
        if (rst) begin
            core_ack <= 1'b0;
        end else if (serve) begin
            core_ack <= 1'b1;
        end else if (~request) begin
            core_ack <= 1'b0;
        end
    end

    wire write_ctrl    = write & (access_addr == ADDR_CTRL);
    wire write_delay   = write & (access_addr == ADDR_DELAY);
    wire write_step    = write & (access_addr == ADDR_STEP);
    wire write_dload   = write & (access_addr == ADDR_DLOAD);
    wire write_retrain = write & (access_addr == ADDR_RETRAIN);
    wire write_status  = write & (access_addr == ADDR_STATUS);
    wire write_select  = write & (access_addr == ADDR_COEF_SEL);
    wire write_order   = write & (access_addr == ADDR_ORDER_CTRL);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg [4:0] step_1;
    reg [4:0] step_3;
    reg [4:0] step_5;

    assign restart = write_ctrl & access_wdata[0] & ~enable;
    assign step = {step_5, step_3, step_1};

    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            lms_en <= 1'b0;
            delay <= 8'd3;
            step_1 <= 5'd31;
            step_3 <= 5'd31;
            step_5 <= 5'd31;
            drop_enable <= 1'b0;
            arm <= 1'b0;
        end else begin
            arm <= write_retrain & access_wdata[0];
            if (write_ctrl) begin
                enable <= access_wdata[0];
                lms_en <= access_wdata[1];
            end
            if (write_delay) begin
                delay <= (access_wdata[7:0] < 8'd3) ? 8'd3 : access_wdata[7:0];
            end
            if (write_step) begin
                step_1 <= access_wdata[4:0];
                step_3 <= access_wdata[12:8];
                step_5 <= access_wdata[20:16];
            end
            if (write_order) begin
                drop_enable <= access_wdata[0];
            end
        end
    end

    // DLOAD
    wire dload_clk;

    clock_gate u_dload_gate (
        .clk     (clk),
        .enable  (write_dload | rst),
        .scan_en (scan_en),
        .gclk    (dload_clk)
    );

    always @(posedge dload_clk) begin
        if (rst) begin
            dload <= 31'd0;
        end else begin
            dload <= access_wdata[30:0];
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Sticky bits 3 to 8; an event in the cycle of a clearing write wins
    reg  [8:3] sticky;

    wire [8:3] events = {queue_overflow, late, rx_overrun, tx_overrun, fail, done};
    wire [8:3] clears = write_status ? access_wdata[8:3] : 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            sticky <= 6'd0;
        end else begin
            sticky <= (sticky & ~clears) | events;
        end
    end

    // Retrain state, read one edge late so that BUSY falls at the edge that
    // sets DONE or FAIL
    reg         busy_seen;
    reg         armed_seen;
    reg  [1:0]  fail_cause_seen;

    always @(posedge clk) begin
        if (rst) begin
            busy_seen <= 1'b0;
            armed_seen <= 1'b0;
            fail_cause_seen <= 2'd0;
        end else begin
            busy_seen <= busy;
            armed_seen <= armed;
            fail_cause_seen <= fail_cause;
        end
    end

    wire [31:0] status_word = {21'd0, fail_cause_seen, sticky, busy_seen, armed_seen, init};

    // Columns dropped by the solve of the coefficient set in use
    reg  [15:0] orders;
    always @(posedge clk) begin
        if (rst) begin
            orders <= 16'd0;
        end else if (done) begin
            orders <= drop_mask;
        end
    end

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
    wire        out_of_range = (access_wdata[5:0] >= COEFS);

    always @(posedge clk) begin
        if (rst) begin
            coef_sel <= 6'd0;
            hold_valid <= 1'b0;
            pending <= 1'b0;
            capture_first <= 1'b0;
            capture_second <= 1'b0;
        end else begin
            capture_first <= lane_hit | idle_read;
            capture_second <= capture_first;
            if (write_select) begin
                coef_sel <= access_wdata[5:0];
                hold_valid <= out_of_range;
                pending <= ~out_of_range;
            end else begin
                if (lane_hit | idle_read) begin
                    pending <= 1'b0;
                end
                if (capture_second) begin
                    hold_valid <= 1'b1;
                end
            end
        end
    end

    // Held readback word
    wire held_load = (write_select & out_of_range) | (~write_select & capture_second);
    wire held_clk;

    clock_gate u_held_gate (
        .clk     (clk),
        .enable  (held_load | rst),
        .scan_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        if (rst) begin
            held <= 46'd0;
        end else if (write_select) begin
            held <= 46'd0;
        end else begin
            held <= bank_rdata[46*target_lane +: 46];
        end
    end

    assign read_enable = idle_read ? (4'd1 << target_lane) : 4'd0;
    assign read_addr = target_addr;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        case (access_addr)
            ADDR_CTRL:           read_value = {30'd0, lms_en, enable};
            ADDR_DELAY:          read_value = {24'd0, delay};
            ADDR_STEP:           read_value = {11'd0, step_5, 3'd0, step_3, 3'd0, step_1};
            ADDR_DLOAD:          read_value = {1'b0, dload};
            ADDR_RETRAIN:        read_value = {30'd0, busy_seen, armed_seen};
            ADDR_STATUS:         read_value = status_word;
            ADDR_RETRAIN_CYCLES: read_value = retrain_cycles;
            ADDR_COEF_SEL:       read_value = {hold_valid, 25'd0, coef_sel};
            ADDR_COEF_I:         read_value = {{9{held[45]}}, held[45:23]};
            ADDR_COEF_Q:         read_value = {{9{held[22]}}, held[22:0]};
            ADDR_T21:            read_value = t21;
            ADDR_T31:            read_value = t31;
            ADDR_T32:            read_value = t32;
            ADDR_INFO:           read_value = {8'd0, INFO_QLAT, INFO_PERIOD, INFO_TAPS};
            ADDR_ORDERS:         read_value = {16'd0, orders};
            ADDR_ORDER_CTRL:     read_value = {31'd0, drop_enable};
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
