// ===========================================================================
// lms_update.sv    Error table and delayed LMS coefficient update
// ===========================================================================

module lms_update #(
    parameter LINEAR_TAPS = 32
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             restart,

    // Errors of cancelled samples
    input             err_valid,
    input      [15:0] err_num,
    input      [27:0] err_data,

    // Decision for one estimate
    input             decide,
    input      [15:0] decide_num,
    input             decide_lms_en,
    input      [14:0] decide_step,
    input             decide_block,
    input             decide_enabled,

    // Regressor slots
    input             lms_valid,
    input      [3:0]  lms_slot,
    input      [1:0]  lms_lane,
    input      [23:0] regressor,

    // Coefficient words as read by the lanes
    input             old_valid,
    input      [3:0]  old_slot,
    input             old_page,
    input      [1:0]  old_lane,
    input      [183:0] bank_rdata,

    // Coefficient write
    output reg [3:0]  write_enable,
    output reg [4:0]  write_addr,
    output reg [45:0] write_data
);

    localparam integer TAPS      = LINEAR_TAPS;
    localparam integer COEFS     = TAPS + 16;
    localparam integer PERIOD    = (COEFS + 3) / 4;
    localparam integer OLD_DELAY = 16 - PERIOD;
    localparam integer ERR_DELAY = 6;

    // ------------------------------------------------------------------------
    // Error table
    // ------------------------------------------------------------------------

    // Only errors of samples cancelled with their own estimate are kept, at
    // the sample number modulo 8. Each decision clears the entry it reads.
    reg  [7:0]  table_valid;
    wire [15:0] table_num [0:7];
    wire [27:0] table_err [0:7];

    wire [15:0] wanted = decide_num - ERR_DELAY;
    wire [2:0]  wanted_index = wanted[2:0];
    wire        found = table_valid[wanted_index] & (table_num[wanted_index] == wanted);

    always @(posedge clk) begin
        if (rst | restart) begin
            table_valid <= 8'd0;
        end else begin
            if (err_valid) begin
                table_valid[err_num[2:0]] <= 1'b1;
            end
            if (decide) begin
                table_valid[wanted_index] <= 1'b0;
            end
        end
    end

    // One gate for each entry. While a gate is open for a reset its entry
    // takes the error at the input, and the entry's valid bit, which the
    // reset clears, keeps it from being read.
    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : error_entry
            wire        entry_clk;
            reg  [15:0] entry_num;
            reg  [27:0] entry_err;

            clock_gate u_gate (
                .clk     (clk),
                .enable  ((err_valid & (err_num[2:0] == entry)) | rst),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_num <= err_num;
                entry_err <= err_data;
            end

            assign table_num[entry] = entry_num;
            assign table_err[entry] = entry_err;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Estimate decision
    // ------------------------------------------------------------------------

    reg         update_on;
    reg  [27:0] update_err;
    reg  [14:0] update_step;
    wire        decide_clk;

    // The error and step are used only while update_on is set, which the
    // reset clears, so they may take their inputs while the gate is open
    // for a reset.
    clock_gate u_decide_gate (
        .clk     (clk),
        .enable  (decide | rst),
        .scan_en (scan_en),
        .gclk    (decide_clk)
    );

    always @(posedge decide_clk) begin
        if (rst) begin
            update_on <= 1'b0;
        end else begin
            update_on <= decide_enabled & decide_lms_en & ~decide_block & found;
        end
    end

    always @(posedge decide_clk) begin
        update_err <= table_err[wanted_index];
        update_step <= decide_step;
    end

    // ------------------------------------------------------------------------
    // Regressor register
    // ------------------------------------------------------------------------

    reg         u_valid;
    reg  [3:0]  u_slot;
    reg  [1:0]  u_lane;
    reg  [23:0] u_word;

    always @(posedge clk) begin
        if (rst | restart) begin
            u_valid <= 1'b0;
        end else begin
            u_valid <= lms_valid;
        end
    end

    always @(posedge clk) begin
        u_slot <= lms_slot;
        u_lane <= lms_lane;
        u_word <= regressor;
    end

    wire [5:0]  u_index = {u_slot, u_lane};
    wire        u_used = (u_index < COEFS);
    reg  [4:0]  u_shift;

    always @(*) begin
        if (u_index < TAPS) begin
            u_shift = update_step[4:0];
        end else if (u_index < TAPS + 8) begin
            u_shift = update_step[9:5];
        end else begin
            u_shift = update_step[14:10];
        end
    end

    // ------------------------------------------------------------------------
    // Error times conjugate regressor
    // ------------------------------------------------------------------------

    // Split regressor parts as in the lanes: two narrow products per term in
    // the first stage, joined in the second.
    wire signed [13:0] e_i = update_err[27:14];
    wire signed [13:0] e_q = update_err[13:0];
    wire signed [5:0]  u_i_high = u_word[23:18];
    wire signed [5:0]  u_q_high = u_word[11:6];
    wire signed [6:0]  u_i_low = {1'b0, u_word[17:12]};
    wire signed [6:0]  u_q_low = {1'b0, u_word[5:0]};

    reg         product_valid;
    reg         product_write;
    reg  [3:0]  product_slot;
    reg  [1:0]  product_lane;
    reg  [4:0]  product_shift;
    reg  signed [20:0] real_high;
    reg  signed [21:0] real_low;
    reg  signed [20:0] imag_high;
    reg  signed [21:0] imag_low;

    always @(posedge clk) begin
        if (rst | restart) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= u_valid;
        end
    end

    always @(posedge clk) begin
        product_write <= u_valid & update_on & u_used;
        product_slot <= u_slot;
        product_lane <= u_lane;
        product_shift <= u_shift;
        real_high <= e_i * u_i_high + e_q * u_q_high;
        real_low <= e_i * u_i_low + e_q * u_q_low;
        imag_high <= e_q * u_i_high - e_i * u_q_high;
        imag_low <= e_q * u_i_low - e_i * u_q_low;
    end

    reg         term_valid;
    reg         term_write;
    reg  [3:0]  term_slot;
    reg  [1:0]  term_lane;
    reg  [4:0]  term_shift;
    reg  signed [26:0] term_i;
    reg  signed [26:0] term_q;

    always @(posedge clk) begin
        if (rst | restart) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        term_write <= product_write;
        term_slot <= product_slot;
        term_lane <= product_lane;
        term_shift <= product_shift;
        term_i <= (real_high <<< 6) + real_low;
        term_q <= (imag_high <<< 6) + imag_low;
    end

    // ------------------------------------------------------------------------
    // Step shift with rounding
    // ------------------------------------------------------------------------

    wire signed [31:0] wide_i = term_i;
    wire signed [31:0] wide_q = term_q;
    wire [31:0] half = (term_shift == 5'd0) ? 32'd0 : (32'd1 << (term_shift - 5'd1));
    wire [31:0] below = half - 32'd1;
    wire signed [31:0] floor_i = wide_i >>> term_shift;
    wire signed [31:0] floor_q = wide_q >>> term_shift;
    wire        up_i = (|(wide_i & half)) & ((|(wide_i & below)) | floor_i[0]);
    wire        up_q = (|(wide_q & half)) & ((|(wide_q & below)) | floor_q[0]);

    reg         step_valid;
    reg         step_write;
    reg  [3:0]  step_slot;
    reg  [1:0]  step_lane;
    reg  signed [26:0] step_floor_i;
    reg  signed [26:0] step_floor_q;
    reg         step_up_i;
    reg         step_up_q;

    always @(posedge clk) begin
        if (rst | restart) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= term_valid;
        end
    end

    always @(posedge clk) begin
        step_write <= term_write;
        step_slot <= term_slot;
        step_lane <= term_lane;
        step_floor_i <= floor_i[26:0];
        step_floor_q <= floor_q[26:0];
        step_up_i <= up_i;
        step_up_q <= up_q;
    end

    // ------------------------------------------------------------------------
    // Old coefficient words
    // ------------------------------------------------------------------------

    // The word each lane read for the estimate waits here until its update,
    // so the LMS never reads the bank itself.
    reg  [45:0] old_word [1:OLD_DELAY];
    reg  [3:0]  old_word_slot [1:OLD_DELAY];
    reg         old_word_page [1:OLD_DELAY];
    reg  [OLD_DELAY:1] old_word_valid;

    wire [45:0] lane_word = bank_rdata[46*old_lane +: 46];

    integer stage;

    always @(posedge clk) begin
        if (rst) begin
            old_word_valid <= {OLD_DELAY{1'b0}};
        end else begin
            old_word_valid <= {old_word_valid[OLD_DELAY-1:1], old_valid};
        end
    end

    always @(posedge clk) begin
        old_word[1] <= lane_word;
        old_word_slot[1] <= old_slot;
        old_word_page[1] <= old_page;
        for (stage = 2; stage <= OLD_DELAY; stage = stage + 1) begin
            old_word[stage] <= old_word[stage-1];
            old_word_slot[stage] <= old_word_slot[stage-1];
            old_word_page[stage] <= old_word_page[stage-1];
        end
    end

    wire [45:0] w_old = old_word[OLD_DELAY];
    wire [3:0]  w_slot = old_word_slot[OLD_DELAY];
    wire        w_page = old_word_page[OLD_DELAY];
    wire        w_valid = old_word_valid[OLD_DELAY];

    // ------------------------------------------------------------------------
    // Update and write
    // ------------------------------------------------------------------------

    function automatic [22:0] clip23(input signed [27:0] value);
        if (value > 28'sd4194303) begin
            clip23 = 23'h3fffff;
        end else if (value < -28'sd4194304) begin
            clip23 = 23'h400000;
        end else begin
            clip23 = value[22:0];
        end
    endfunction

    wire signed [22:0] w_i = w_old[45:23];
    wire signed [22:0] w_q = w_old[22:0];
    wire signed [27:0] sum_i = w_i + step_floor_i + $signed({27'd0, step_up_i});
    wire signed [27:0] sum_q = w_q + step_floor_q + $signed({27'd0, step_up_q});

    always @(posedge clk) begin
        if (rst) begin
            write_enable <= 4'd0;
        end else begin
            write_enable <= (step_valid & step_write) ? (4'd1 << step_lane) : 4'd0;
        end
    end

    always @(posedge clk) begin
        write_addr <= {w_page, step_slot};
        write_data <= {clip23(sum_i), clip23(sum_q)};
    end

    // ------------------------------------------------------------------------
    // Alignment check
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst && step_valid) begin
            assert (w_valid && w_slot == step_slot)
                else $error("lms_update: old word of slot %0d missing", step_slot);
        end
    end

endmodule
