// ===========================================================================
// rx_path.sv    Lane sum, estimate queue and cancelled output
// ===========================================================================

module rx_path #(
    parameter PERIOD = 12
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             init,
    input             enable,
    input             restart,
    input             tx_numbering,

    // Received stream
    input             rx_valid,
    input      [27:0] rx_data,
    output reg        can_valid,
    output reg [27:0] can_data,

    // Lane accumulators and estimate end
    input      [255:0] acc,
    input             sum_strobe,
    input             push,
    input      [15:0] push_tag,

    // Received samples to the training path
    output            rxs_valid,
    output     [15:0] rxs_num,
    output     [27:0] rxs_data,

    // Error of a cancelled sample, written at the next edge
    output            err_valid,
    output     [15:0] err_num,
    output     [27:0] err_data,

    // Status events
    output reg        rx_overrun,
    output reg        late,
    output reg        queue_overflow
);

    localparam integer DEPTH = 6;

    // ------------------------------------------------------------------------
    // Lane sum and estimate
    // ------------------------------------------------------------------------

    wire [31:0] acc0_i = acc[255:224];
    wire [31:0] acc0_q = acc[223:192];
    wire [31:0] acc1_i = acc[191:160];
    wire [31:0] acc1_q = acc[159:128];
    wire [31:0] acc2_i = acc[127:96];
    wire [31:0] acc2_q = acc[95:64];
    wire [31:0] acc3_i = acc[63:32];
    wire [31:0] acc3_q = acc[31:0];

    reg  [31:0] pair01_i;
    reg  [31:0] pair01_q;
    reg  [31:0] pair23_i;
    reg  [31:0] pair23_q;
    reg  [31:0] total_i;
    reg  [31:0] total_q;
    reg         sum_second;
    wire        sum_clk;
    wire        total_clk;

    always @(posedge clk) begin
        sum_second <= sum_strobe;
    end

    // Every stage gate also opens during reset. The stage registers that have
    // no reset then take their inputs, and each is read only after its
    // strobe or valid flag, which the reset clears, has loaded it again.
    clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (sum_strobe | rst),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    clock_gate u_total_gate (
        .clk     (clk),
        .enable  (sum_second | rst),
        .scan_en (scan_en),
        .gclk    (total_clk)
    );

    always @(posedge sum_clk) begin
        pair01_i <= acc0_i + acc1_i;
        pair01_q <= acc0_q + acc1_q;
        pair23_i <= acc2_i + acc3_i;
        pair23_q <= acc2_q + acc3_q;
    end

    always @(posedge total_clk) begin
        total_i <= pair01_i + pair23_i;
        total_q <= pair01_q + pair23_q;
    end

    // est = rhte(acc, 11), clipped to 16 bits, which leaves sat14(y - est)
    // unchanged because y has 14 bits.
    function automatic [15:0] estimate(input [31:0] total);
        reg        up;
        reg [21:0] rounded;
        up = total[10] & ((|total[9:0]) | total[11]);
        rounded = {total[31], total[31:11]} + {21'd0, up};
        if (rounded[21:15] != {7{rounded[15]}}) begin
            estimate = rounded[21] ? 16'h8000 : 16'h7fff;
        end else begin
            estimate = rounded[15:0];
        end
    endfunction

    wire [15:0] push_i = estimate(total_i);
    wire [15:0] push_q = estimate(total_q);

    // ------------------------------------------------------------------------
    // Acceptance and numbering
    // ------------------------------------------------------------------------

    reg  [3:0]  since_accept;
    reg  [15:0] rx_count;

    wire        pulse = rx_valid & ~init;
    wire        spaced = (since_accept >= PERIOD);
    wire        accept = pulse & spaced;
    wire        counted = enable & tx_numbering;

    always @(posedge clk) begin
        if (rst) begin
            since_accept <= PERIOD;
        end else if (accept) begin
            since_accept <= 4'd1;
        end else if (~spaced) begin
            since_accept <= since_accept + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_count <= 16'd0;
        end else if (restart) begin
            rx_count <= 16'd0;
        end else if (pulse & counted) begin
            rx_count <= rx_count + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rx_overrun <= 1'b0;
        end else begin
            rx_overrun <= pulse & ~spaced;
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         in_valid;
    reg         in_enabled;
    reg  [27:0] in_data;
    reg  [15:0] in_num;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            in_enabled <= counted;
            in_data <= rx_data;
            in_num <= rx_count;
        end
    end

    wire in_cancel = in_valid & in_enabled;

    assign rxs_valid = in_cancel;
    assign rxs_num = in_num;
    assign rxs_data = in_data;

    // ------------------------------------------------------------------------
    // Estimate queue
    // ------------------------------------------------------------------------

    wire [15:0] entry_tag [0:DEPTH-1];
    wire [31:0] entry_est [0:DEPTH-1];
    reg  [2:0]  head;
    reg  [2:0]  count;

    wire [DEPTH-1:0] occupied;
    wire [DEPTH-1:0] older;
    wire [DEPTH-1:0] equal;
    wire [31:0]      select_term [0:DEPTH-1];

    genvar index;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire [2:0]  offset = (index >= head) ? (index - head) : (index + DEPTH - head);
            wire [15:0] distance = entry_tag[index] - in_num;
            assign occupied[index] = (offset < count);
            assign older[index] = occupied[index] & distance[15];
            assign equal[index] = occupied[index] & (distance == 16'd0);
            assign select_term[index] = equal[index] ? entry_est[index] : 32'd0;
        end
    endgenerate

    wire        matched = in_cancel & (|equal);
    wire [31:0] matched_est = select_term[0] | select_term[1] | select_term[2]
                            | select_term[3] | select_term[4] | select_term[5];
    wire [2:0]  older_count = older[0] + older[1] + older[2] + older[3] + older[4] + older[5];
    wire [2:0]  pops = in_cancel ? (older_count + matched) : 3'd0;
    wire [2:0]  remaining = count - pops;
    wire [3:0]  head_sum = head + pops;
    wire [2:0]  head_next = (head_sum >= DEPTH) ? (head_sum - DEPTH) : head_sum[2:0];
    wire [3:0]  tail_sum = head + count;
    wire [2:0]  tail = (tail_sum >= DEPTH) ? (tail_sum - DEPTH) : tail_sum[2:0];
    wire        push_now = push & enable;
    wire        full = (remaining == DEPTH);

    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            count <= 3'd0;
        end else if (restart) begin
            head <= 3'd0;
            count <= 3'd3;
        end else begin
            head <= head_next;
            count <= remaining + {2'd0, push_now & ~full};
        end
    end

    // One gate for each entry. A restart presets the first three entries
    // and takes no push.
    wire        queue_write = push_now & ~full & ~restart;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : queue
            wire        preset = restart & (index < 3);
            wire        entry_clk;
            reg  [15:0] queue_tag;
            reg  [31:0] queue_est;

            clock_gate u_gate (
                .clk     (clk),
                .enable  (preset | (queue_write & (tail == index)) | rst),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (preset) begin
                    queue_tag <= index;
                    queue_est <= 32'd0;
                end else begin
                    queue_tag <= push_tag;
                    queue_est <= {push_i, push_q};
                end
            end

            assign entry_tag[index] = queue_tag;
            assign entry_est[index] = queue_est;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            late <= 1'b0;
            queue_overflow <= 1'b0;
        end else begin
            late <= in_cancel & ~matched;
            queue_overflow <= push_now & full;
        end
    end

    // ------------------------------------------------------------------------
    // Subtract
    // ------------------------------------------------------------------------

    reg         match_valid;
    reg         match_own;
    reg  [15:0] match_num;
    reg  [27:0] match_y;
    reg  [31:0] match_est;
    wire        match_clk;

    always @(posedge clk) begin
        if (rst) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= in_valid;
        end
    end

    clock_gate u_match_gate (
        .clk     (clk),
        .enable  (in_valid | rst),
        .scan_en (scan_en),
        .gclk    (match_clk)
    );

    always @(posedge match_clk) begin
        match_own <= matched;
        match_num <= in_num;
        match_y <= in_data;
        match_est <= matched ? matched_est : 32'd0;
    end

    reg         diff_valid;
    reg         diff_own;
    reg  [15:0] diff_num;
    reg  signed [16:0] diff_i;
    reg  signed [16:0] diff_q;
    wire        diff_clk;

    wire signed [13:0] y_i = match_y[27:14];
    wire signed [13:0] y_q = match_y[13:0];
    wire signed [15:0] est_i = match_est[31:16];
    wire signed [15:0] est_q = match_est[15:0];

    always @(posedge clk) begin
        if (rst) begin
            diff_valid <= 1'b0;
        end else begin
            diff_valid <= match_valid;
        end
    end

    clock_gate u_diff_gate (
        .clk     (clk),
        .enable  (match_valid | rst),
        .scan_en (scan_en),
        .gclk    (diff_clk)
    );

    always @(posedge diff_clk) begin
        diff_own <= match_own;
        diff_num <= match_num;
        diff_i <= y_i - est_i;
        diff_q <= y_q - est_q;
    end

    // ------------------------------------------------------------------------
    // Saturate and output register
    // ------------------------------------------------------------------------

    function automatic [13:0] clip14(input signed [16:0] value);
        if (value > 17'sd8191) begin
            clip14 = 14'h1fff;
        end else if (value < -17'sd8192) begin
            clip14 = 14'h2000;
        end else begin
            clip14 = value[13:0];
        end
    endfunction

    wire [27:0] can_next = {clip14(diff_i), clip14(diff_q)};

    always @(posedge clk) begin
        if (rst) begin
            can_valid <= 1'b0;
        end else begin
            can_valid <= diff_valid;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            can_data <= 28'd0;
        end else if (diff_valid) begin
            can_data <= can_next;
        end
    end

    assign err_valid = diff_valid & diff_own;
    assign err_num = diff_num;
    assign err_data = can_next;

endmodule
