// ===========================================================================
// tap_line.sv    Tap words, extension words and estimate schedule
// ===========================================================================

module tap_line #(
    parameter LINEAR_TAPS = 32
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             enable,
    input             restart,

    // Estimate start
    input             est_start,
    input      [15:0] est_num,
    input             est_lms_en,
    input      [14:0] est_step,

    // New basis words
    input      [23:0] phi1,
    input      [23:0] phi3,
    input      [23:0] phi5,
    input      [23:0] phi3_shadow,
    input      [23:0] phi5_shadow,

    // Retrain control
    input             commit,
    input             lms_block,
    output reg        active_page,

    // Lane read slots
    output reg        mac_valid,
    output     [4:0]  mac_addr,
    output     [95:0] lane_basis,
    output            acc_enable,
    output            acc_first,

    // Coefficient words returned by the banks
    output reg        old_valid,
    output reg [3:0]  old_slot,
    output reg        old_page,
    output reg [1:0]  old_lane,

    // LMS decision and regressor slots
    output            decide,
    output     [15:0] decide_num,
    output            decide_lms_en,
    output     [14:0] decide_step,
    output            decide_block,
    output            decide_enabled,
    output reg        lms_valid,
    output reg [3:0]  lms_slot,
    output reg [1:0]  lms_lane,
    output     [23:0] regressor,

    // Estimate end
    output            sum_strobe,
    output            push,
    output     [15:0] push_tag,
    output            bank_busy
);

    // ------------------------------------------------------------------------
    // Sizes and schedule
    // ------------------------------------------------------------------------

    // Offsets count cycles from est_start. The lane pipeline adds a product
    // into its accumulator five cycles after the slot's read.
    localparam integer TAPS     = LINEAR_TAPS;
    localparam integer COEFS    = TAPS + 16;
    localparam integer PERIOD   = (COEFS + 3) / 4;
    localparam integer LINE1    = TAPS + 6;
    localparam integer LINE3    = 14;
    localparam integer SHADOW   = 7;
    localparam integer SLOT3    = TAPS / 4;
    localparam integer SLOT5    = (TAPS + 8) / 4;
    localparam integer SHIFT1   = 2 * PERIOD - 15;
    localparam integer SHIFT3   = SHIFT1 + SLOT3;
    localparam integer SHIFT5   = SHIFT1 + SLOT5;
    localparam integer ACC      = SHIFT1 + 6;
    localparam integer SUM      = ACC + PERIOD;
    localparam integer PUSH     = SUM + 2;
    localparam integer DECIDE   = PERIOD;
    localparam integer BUSY_END = 2 * PERIOD + 4;
    localparam integer LAST     = (PUSH > BUSY_END) ? PUSH : BUSY_END;

    // ------------------------------------------------------------------------
    // Stage chain
    // ------------------------------------------------------------------------

    reg [LAST:1] stage;

    always @(posedge clk) begin
        if (rst | restart) begin
            stage <= {LAST{1'b0}};
        end else begin
            stage <= {stage[LAST-1:1], est_start};
        end
    end

    wire shift1 = stage[SHIFT1];
    wire shift3 = stage[SHIFT3];
    wire shift5 = stage[SHIFT5];

    assign decide = stage[DECIDE];
    assign sum_strobe = stage[SUM];
    assign push = stage[PUSH];
    assign bank_busy = |stage[BUSY_END:SHIFT1+1];

    // ------------------------------------------------------------------------
    // Estimate context
    // ------------------------------------------------------------------------

    // An estimate started before ENABLE is cleared runs to its end. Its LMS
    // update is made when ENABLE was still set S cycles after the edge that
    // sampled its transmit sample.

    reg  [15:0] number;
    reg         number_lms_en;
    reg  [14:0] number_step;
    reg         number_block;
    reg         number_enabled;
    reg  [15:0] tag_middle;
    reg  [15:0] tag_last;
    reg  [SHIFT5:2] commit_stage;
    wire        start_clk;
    wire        middle_clk;
    wire        last_clk;

    // Context clock gates
    clock_gate u_start_gate (
        .clk     (clk),
        .enable  (est_start | rst),
        .scan_en (scan_en),
        .gclk    (start_clk)
    );

    clock_gate u_middle_gate (
        .clk     (clk),
        .enable  (stage[PERIOD] | rst),
        .scan_en (scan_en),
        .gclk    (middle_clk)
    );

    clock_gate u_last_gate (
        .clk     (clk),
        .enable  (stage[2*PERIOD] | rst),
        .scan_en (scan_en),
        .gclk    (last_clk)
    );

    always @(posedge start_clk) begin
        number <= est_num;
        number_lms_en <= est_lms_en;
        number_step <= est_step;
    end

    always @(posedge clk) begin
        if (stage[1]) begin
            number_block <= lms_block;
        end
        if (stage[PERIOD-3]) begin
            number_enabled <= enable;
        end
    end

    always @(posedge middle_clk) begin
        tag_middle <= number;
    end

    always @(posedge last_clk) begin
        tag_last <= tag_middle;
    end

    always @(posedge clk) begin
        if (rst) begin
            commit_stage <= {(SHIFT5-1){1'b0}};
        end else begin
            commit_stage <= {commit_stage[SHIFT5-1:2], commit & stage[1]};
        end
    end

    assign decide_num = number;
    assign decide_lms_en = number_lms_en;
    assign decide_step = number_step;
    assign decide_block = number_block;
    assign decide_enabled = number_enabled;
    assign push_tag = tag_last;

    wire commit3 = commit_stage[SHIFT3];
    wire commit5 = commit_stage[SHIFT5];

    // ------------------------------------------------------------------------
    // Active page
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            active_page <= 1'b0;
        end else if (commit & stage[1]) begin
            active_page <= ~active_page;
        end
    end

    // ------------------------------------------------------------------------
    // Tap words
    // ------------------------------------------------------------------------

    wire [23:0] phi1_word [0:LINE1-1];
    wire [23:0] phi3_word [0:LINE3-1];
    wire [23:0] phi5_word [0:LINE3-1];
    wire [23:0] phi3_shadow_word [0:SHADOW-1];
    wire [23:0] phi5_shadow_word [0:SHADOW-1];
    wire        shift1_clk;
    wire        shift3_clk;
    wire        shift5_clk;

    // Word clock gates. Like every register gate of the core they also open
    // during reset. The words have no reset and take their inputs then,
    // which the shift counts below keep from being read.
    clock_gate u_shift1_gate (
        .clk     (clk),
        .enable  (shift1 | rst),
        .scan_en (scan_en),
        .gclk    (shift1_clk)
    );

    clock_gate u_shift3_gate (
        .clk     (clk),
        .enable  (shift3 | rst),
        .scan_en (scan_en),
        .gclk    (shift3_clk)
    );

    clock_gate u_shift5_gate (
        .clk     (clk),
        .enable  (shift5 | rst),
        .scan_en (scan_en),
        .gclk    (shift5_clk)
    );

    genvar k;

    generate
        for (k = 0; k < LINE1; k = k + 1) begin : phi1_tap
            reg  [23:0] word;
            wire [23:0] next_word;
            if (k == 0) begin : newest
                assign next_word = phi1;
            end else begin : older
                assign next_word = phi1_word[k-1];
            end
            always @(posedge shift1_clk) begin
                word <= next_word;
            end
            assign phi1_word[k] = word;
        end

        for (k = 0; k < LINE3; k = k + 1) begin : phi3_tap
            reg  [23:0] word;
            wire [23:0] next_word;
            if (k == 0) begin : newest
                assign next_word = phi3;
            end else if (k <= SHADOW) begin : replaced
                assign next_word = commit3 ? phi3_shadow_word[k-1] : phi3_word[k-1];
            end else begin : extension
                assign next_word = phi3_word[k-1];
            end
            always @(posedge shift3_clk) begin
                word <= next_word;
            end
            assign phi3_word[k] = word;
        end

        for (k = 0; k < LINE3; k = k + 1) begin : phi5_tap
            reg  [23:0] word;
            wire [23:0] next_word;
            if (k == 0) begin : newest
                assign next_word = phi5;
            end else if (k <= SHADOW) begin : replaced
                assign next_word = commit5 ? phi5_shadow_word[k-1] : phi5_word[k-1];
            end else begin : extension
                assign next_word = phi5_word[k-1];
            end
            always @(posedge shift5_clk) begin
                word <= next_word;
            end
            assign phi5_word[k] = word;
        end

        for (k = 0; k < SHADOW; k = k + 1) begin : phi3_shadow_tap
            reg  [23:0] word;
            wire [23:0] next_word;
            if (k == 0) begin : newest
                assign next_word = phi3_shadow;
            end else begin : older
                assign next_word = phi3_shadow_word[k-1];
            end
            always @(posedge shift3_clk) begin
                word <= next_word;
            end
            assign phi3_shadow_word[k] = word;
        end

        for (k = 0; k < SHADOW; k = k + 1) begin : phi5_shadow_tap
            reg  [23:0] word;
            wire [23:0] next_word;
            if (k == 0) begin : newest
                assign next_word = phi5_shadow;
            end else begin : older
                assign next_word = phi5_shadow_word[k-1];
            end
            always @(posedge shift5_clk) begin
                word <= next_word;
            end
            assign phi5_shadow_word[k] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Words shifted in since enable
    // ------------------------------------------------------------------------

    // The line reads as zero at enable. Rather than clearing every word, each
    // line counts its shifts and a word beyond the count reads as zero.
    reg  [5:0] count1;
    reg  [3:0] count3;
    reg  [3:0] count5;

    always @(posedge clk) begin
        if (rst | restart) begin
            count1 <= 6'd0;
            count3 <= 4'd0;
            count5 <= 4'd0;
        end else begin
            if (shift1 && count1 != LINE1) begin
                count1 <= count1 + 6'd1;
            end
            if (shift3 && count3 != LINE3) begin
                count3 <= count3 + 4'd1;
            end
            if (shift5 && count5 != LINE3) begin
                count5 <= count5 + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word of each coefficient
    // ------------------------------------------------------------------------

    // tap_word[k] builds estimate e, extension_word[k] is the same word six
    // samples older for the LMS regressor. Indices k >= N give zero.
    wire [23:0] tap_word [0:63];
    wire [23:0] extension_word [0:63];
    wire [63:0] tap_live;
    wire [63:0] extension_live;

    generate
        for (k = 0; k < 64; k = k + 1) begin : coefficient_word
            if (k < TAPS) begin : linear
                assign tap_word[k] = phi1_word[k];
                assign extension_word[k] = phi1_word[k+6];
                assign tap_live[k] = (count1 > k);
                assign extension_live[k] = (count1 > k + 6);
            end else if (k < TAPS + 8) begin : third
                assign tap_word[k] = phi3_word[k-TAPS];
                assign extension_word[k] = phi3_word[k-TAPS+6];
                assign tap_live[k] = (count3 > k - TAPS);
                assign extension_live[k] = (count3 > k - TAPS + 6);
            end else if (k < COEFS) begin : fifth
                assign tap_word[k] = phi5_word[k-TAPS-8];
                assign extension_word[k] = phi5_word[k-TAPS-2];
                assign tap_live[k] = (count5 > k - TAPS - 8);
                assign extension_live[k] = (count5 > k - TAPS - 2);
            end else begin : unused
                assign tap_word[k] = 24'd0;
                assign extension_word[k] = 24'd0;
                assign tap_live[k] = 1'b0;
                assign extension_live[k] = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane read slots
    // ------------------------------------------------------------------------

    reg  [3:0] mac_slot;
    reg        mac_page;
    reg        mac_first;
    reg  [1:0] mac_lane;

    always @(posedge clk) begin
        if (rst | restart) begin
            mac_valid <= 1'b0;
        end else if (shift1) begin
            mac_valid <= 1'b1;
        end else if (mac_slot == PERIOD - 1) begin
            mac_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (shift1) begin
            mac_slot <= 4'd0;
            mac_page <= active_page;
            mac_lane <= number[1:0];
        end else if (mac_valid) begin
            mac_slot <= mac_slot + 4'd1;
        end
        mac_first <= shift1;
    end

    assign mac_addr = {mac_page, mac_slot};


    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    reg        read_valid;
    reg  [3:0] read_slot;
    reg        read_page;
    reg  [1:0] read_lane;
    reg  [2:0] acc_valid_delay;
    reg  [2:0] acc_first_delay;

    always @(posedge clk) begin
        if (rst | restart) begin
            read_valid <= 1'b0;
            old_valid <= 1'b0;
            acc_valid_delay <= 3'd0;
        end else begin
            read_valid <= mac_valid;
            old_valid <= read_valid;
            acc_valid_delay <= {acc_valid_delay[1:0], old_valid};
        end
    end

    always @(posedge clk) begin
        read_slot <= mac_slot;
        read_page <= mac_page;
        read_lane <= mac_lane;
        old_slot <= read_slot;
        old_page <= read_page;
        old_lane <= read_lane;
    end

    // mac_first marks slot 0 in the cycle of its read
    reg        read_first;
    reg        old_first;

    always @(posedge clk) begin
        read_first <= mac_first;
        old_first <= read_first;
        acc_first_delay <= {acc_first_delay[1:0], old_first};
    end

    assign acc_enable = acc_valid_delay[2];
    assign acc_first = acc_first_delay[2];

    // The basis word is selected when the bank returns the coefficient, two
    // cycles after the read, so the lanes need no delay registers for it.
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_select
            wire [5:0] index = {old_slot, 2'b00} + lane;
            assign lane_basis[24*lane +: 24] = tap_live[index] ? tap_word[index] : 24'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // LMS regressor slots
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst | restart) begin
            lms_valid <= 1'b0;
        end else if (stage[PERIOD-1]) begin
            lms_valid <= 1'b1;
        end else if (lms_slot == PERIOD - 1) begin
            lms_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (stage[PERIOD-1]) begin
            lms_slot <= 4'd0;
            lms_lane <= number[1:0];
        end else if (lms_valid) begin
            lms_slot <= lms_slot + 4'd1;
        end
    end

    wire [5:0] lms_index = {lms_slot, lms_lane};

    assign regressor = extension_live[lms_index] ? extension_word[lms_index] : 24'd0;

    // ------------------------------------------------------------------------
    // Schedule checks
    // ------------------------------------------------------------------------

    // Each word must be formed before its shift and survive until it, and
    // every LMS regressor read must fall between two shifts of its line.
    generate
        if (PERIOD < 10 || PERIOD > 13) begin : period_check
            $error("tap_line: sample period outside 10 to 13");
        end
        if (SHIFT3 < 10 || SHIFT5 < 13) begin : formed_check
            $error("tap_line: nonlinear word shifted before it is formed");
        end
        if (SHIFT3 > PERIOD + 7 || SHIFT5 > PERIOD + 11) begin : survive_check
            $error("tap_line: nonlinear word overwritten before its shift");
        end
        if ((TAPS - 1) / 4 > 2 * PERIOD - 15) begin : regressor_check
            $error("tap_line: linear regressor read after the next shift");
        end
        if ((TAPS - 1) / 4 > PERIOD - 3) begin : lane_check
            $error("tap_line: linear lane word read after the next shift");
        end
    endgenerate

endmodule
