// ===========================================================================
// ref_align.sv    Transmit acceptance, numbering and delay memory
// ===========================================================================

module ref_align #(
    parameter PERIOD = 12
) (
    input             clk,
    input             rst,
    input             scan_en,

    // Initialization and configuration
    input             init,
    input      [7:0]  init_addr,
    input             enable,
    input             restart,
    input      [7:0]  delay,
    input             lms_en,
    input      [14:0] step,
    input             armed,

    // Transmit stream
    input             tx_valid,
    input      [23:0] tx_data,
    input             tx_train,
    output reg        tx_overrun,

    // Estimate start
    output reg        est_start,
    output reg [15:0] est_num,
    output reg        est_mark,
    output reg [23:0] est_x,
    output reg        est_lms_en,
    output reg [14:0] est_step,
    output reg        train_start,

    // Transmit sample 0 taken since enable, or in this cycle
    output            tx_numbering
);

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    reg  [3:0]  since_accept;
    wire        pulse = tx_valid & ~init;
    wire        spaced = (since_accept >= PERIOD);
    wire        accept = pulse & spaced;
    wire        numbered = pulse & enable;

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
            tx_overrun <= 1'b0;
        end else begin
            tx_overrun <= pulse & ~spaced;
        end
    end

    // ------------------------------------------------------------------------
    // Numbering from enable
    // ------------------------------------------------------------------------

    // tx_count is the number of the next pulse; read_pointer is its reference
    // address and lead counts the pulses left whose reference index is negative.
    reg  [15:0] tx_count;
    reg  [7:0]  read_pointer;
    reg  [7:0]  lead;
    reg         self_reference;

    always @(posedge clk) begin
        if (rst) begin
            tx_count <= 16'd0;
            read_pointer <= 8'd0;
            lead <= 8'd0;
            self_reference <= 1'b0;
        end else if (restart) begin
            tx_count <= 16'd0;
            read_pointer <= 8'd3 - delay;
            lead <= delay - 8'd3;
            self_reference <= (delay == 8'd3);
        end else if (numbered) begin
            tx_count <= tx_count + 16'd1;
            read_pointer <= read_pointer + 8'd1;
            if (lead != 8'd0) begin
                lead <= lead - 8'd1;
            end
        end
    end

    // Received samples are numbered from the edge of transmit sample 0 on, so
    // that the pairing of the streams does not depend on where the enable
    // write falls within the sample period.
    reg         tx_seen;

    always @(posedge clk) begin
        if (rst | restart) begin
            tx_seen <= 1'b0;
        end else if (numbered) begin
            tx_seen <= 1'b1;
        end
    end

    assign tx_numbering = tx_seen | numbered;

    // ------------------------------------------------------------------------
    // Accepted sample register
    // ------------------------------------------------------------------------

    reg         sample_go;
    reg         sample_go_delayed;
    reg         sample_go_read;
    reg  [23:0] sample_x;
    reg         sample_mark;
    reg  [7:0]  sample_write_addr;
    reg  [7:0]  sample_read_addr;
    reg         sample_negative;
    reg         sample_self;
    reg  [15:0] sample_estimate;
    reg         sample_lms_en;
    reg  [14:0] sample_step;

    wire        start_sample = accept & enable;

    always @(posedge clk) begin
        if (rst) begin
            sample_go <= 1'b0;
            sample_go_delayed <= 1'b0;
            sample_go_read <= 1'b0;
        end else begin
            sample_go <= start_sample;
            sample_go_delayed <= sample_go;
            sample_go_read <= sample_go_delayed;
        end
    end

    always @(posedge clk) begin
        if (start_sample) begin
            sample_x <= tx_data;
            sample_mark <= tx_train & armed;
            sample_write_addr <= tx_count[7:0];
            sample_read_addr <= read_pointer;
            sample_negative <= (lead != 8'd0);
            sample_self <= self_reference;
            sample_estimate <= tx_count + 16'd3;
            sample_lms_en <= lms_en;
            sample_step <= step;
        end
    end

    // ------------------------------------------------------------------------
    // Delay memory
    // ------------------------------------------------------------------------

    // The reference is read one cycle before the sample is written. At D = 3
    // both use one address, so the reference is taken from the sample register.
    reg         ram_ce;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [31:0] ram_wdata;
    wire [31:0] ram_rdata;

    always @(*) begin
        ram_ce = 1'b0;
        ram_we = 1'b0;
        ram_addr = sample_read_addr;
        ram_wdata = 32'd0;
        if (init) begin
            ram_ce = 1'b1;
            ram_we = 1'b1;
            ram_addr = init_addr;
        end else if (sample_go_delayed) begin
            ram_ce = 1'b1;
            ram_we = 1'b1;
            ram_addr = sample_write_addr;
            ram_wdata = {7'd0, sample_mark, sample_x};
        end else if (sample_go & ~sample_negative & ~sample_self) begin
            ram_ce = 1'b1;
        end
    end

    sram_256x32 u_delay_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Reference register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            est_start <= 1'b0;
            train_start <= 1'b0;
        end else begin
            est_start <= sample_go_read;
            train_start <= sample_go_read & sample_mark;
        end
    end

    // The gate also opens during reset, as every register gate of the core
    // does. The reference then takes what it would read, which no unit uses
    // before the next est_start.
    wire reference_clk;

    clock_gate u_reference_gate (
        .clk     (clk),
        .enable  (sample_go_read | rst),
        .scan_en (scan_en),
        .gclk    (reference_clk)
    );

    always @(posedge reference_clk) begin
        est_num <= sample_estimate;
        est_lms_en <= sample_lms_en;
        est_step <= sample_step;
        if (sample_negative) begin
            est_x <= 24'd0;
            est_mark <= 1'b0;
        end else if (sample_self) begin
            est_x <= sample_x;
            est_mark <= sample_mark;
        end else begin
            est_x <= ram_rdata[23:0];
            est_mark <= ram_rdata[24];
        end
    end

endmodule
