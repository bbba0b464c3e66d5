// ===========================================================================
// dsic.sv    Receive-chain digital self-interference canceller
// ===========================================================================

module dsic #(
    parameter LINEAR_TAPS = 24
) (
    // Core clock and reset
    input         clk_core,
    input         rst_core_n,

    // Sample streams
    input         tx_valid,
    input  [23:0] tx_data,
    input         tx_train,
    input         rx_valid,
    input  [27:0] rx_data,
    output        can_valid,
    output [27:0] can_data,

    // Register port
    input         clk_reg,
    input         rst_reg_n,
    input         reg_req,
    input         reg_we,
    input  [7:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,

    // Test
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    localparam integer COEFS  = LINEAR_TAPS + 16;
    localparam integer PERIOD = (COEFS + 3) / 4;

    generate
        if (LINEAR_TAPS < 24 || LINEAR_TAPS > 36) begin : size_check
            $error("dsic: LINEAR_TAPS must lie in 24 to 36");
        end
    endgenerate

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire rst;
    wire rst_reg;

    reset_sync u_core_rst_sync (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .scan_mode   (scan_mode),
        .rst         (rst)
    );

    reset_sync u_reg_rst_sync (
        .clk         (clk_reg),
        .rst_n_async (rst_reg_n),
        .scan_mode   (scan_mode),
        .rst         (rst_reg)
    );

    // ------------------------------------------------------------------------
    // Training path boundary
    // ------------------------------------------------------------------------

    wire         est_start;
    wire [15:0]  est_num;
    wire         est_mark;
    wire         psi_valid;
    wire [15:0]  psi_num;
    wire [71:0]  psi_data;
    wire         rxs_valid;
    wire [15:0]  rxs_num;
    wire [27:0]  rxs_data;
    wire         train_start;
    wire         arm;
    wire         enable;
    wire [30:0]  dload;
    wire         drop_enable;
    wire         active_page;
    wire         armed;
    wire         busy;
    wire         done;
    wire         fail;
    wire [1:0]   fail_cause;
    wire [31:0]  retrain_cycles;
    wire         lms_block;
    wire         commit;
    wire         new_t_valid;
    wire [30:0]  solve_dload;
    wire         solve_drop;
    wire [15:0]  drop_mask;
    wire [31:0]  new_t21;
    wire [31:0]  new_t31;
    wire [31:0]  new_t32;
    wire         cw_valid;
    wire [1:0]   cw_lane;
    wire [4:0]   cw_addr;
    wire [45:0]  cw_data;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire         core_req;
    wire         core_we;
    wire [7:0]   core_addr;
    wire [31:0]  core_wdata;
    wire         core_ack;
    wire [31:0]  core_rdata;

    reg_bridge u_reg_bridge (
        .clk_reg    (clk_reg),
        .rst_reg    (rst_reg),
        .rst_core_n (rst_core_n),
        .scan_mode  (scan_mode),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .core_req   (core_req),
        .core_we    (core_we),
        .core_addr  (core_addr),
        .core_wdata (core_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    wire         init;
    wire [7:0]   init_addr;
    wire         restart;
    wire         lms_en;
    wire [7:0]   delay;
    wire [14:0]  step;
    wire         tx_overrun;
    wire         rx_overrun;
    wire         late;
    wire         queue_overflow;
    wire [31:0]  t21;
    wire [31:0]  t31;
    wire [31:0]  t32;
    wire         mac_valid;
    wire [4:0]   mac_addr;
    wire         bank_busy;
    wire [183:0] bank_rdata;
    wire [3:0]   read_enable;
    wire [4:0]   read_addr;

    reg_file #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_reg_file (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .core_req       (core_req),
        .core_we        (core_we),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .init           (init),
        .init_addr      (init_addr),
        .enable         (enable),
        .restart        (restart),
        .lms_en         (lms_en),
        .delay          (delay),
        .step           (step),
        .dload          (dload),
        .drop_enable    (drop_enable),
        .arm            (arm),
        .tx_overrun     (tx_overrun),
        .rx_overrun     (rx_overrun),
        .late           (late),
        .queue_overflow (queue_overflow),
        .done           (done),
        .fail           (fail),
        .armed          (armed),
        .busy           (busy),
        .fail_cause     (fail_cause),
        .retrain_cycles (retrain_cycles),
        .t21            (t21),
        .t31            (t31),
        .t32            (t32),
        .drop_mask      (drop_mask),
        .active_page    (active_page),
        .mac_valid      (mac_valid),
        .mac_addr       (mac_addr),
        .bank_busy      (bank_busy),
        .bank_rdata     (bank_rdata),
        .read_enable    (read_enable),
        .read_addr      (read_addr)
    );

    // ------------------------------------------------------------------------
    // Reference and basis
    // ------------------------------------------------------------------------

    wire [23:0]  est_x;
    wire         est_lms_en;
    wire [14:0]  est_step;
    wire         tx_numbering;

    ref_align #(
        .PERIOD (PERIOD)
    ) u_ref_align (
        .clk          (clk_core),
        .rst          (rst),
        .scan_en      (scan_en),
        .init         (init),
        .init_addr    (init_addr),
        .enable       (enable),
        .restart      (restart),
        .delay        (delay),
        .lms_en       (lms_en),
        .step         (step),
        .armed        (armed),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .tx_train     (tx_train),
        .tx_overrun   (tx_overrun),
        .est_start    (est_start),
        .est_num      (est_num),
        .est_mark     (est_mark),
        .est_x        (est_x),
        .est_lms_en   (est_lms_en),
        .est_step     (est_step),
        .train_start  (train_start),
        .tx_numbering (tx_numbering)
    );

    wire [23:0]  phi3;
    wire [23:0]  phi5;
    wire [23:0]  phi3_shadow;
    wire [23:0]  phi5_shadow;

    basis_gen u_basis_gen (
        .clk         (clk_core),
        .rst         (rst),
        .scan_en     (scan_en),
        .est_start   (est_start),
        .est_num     (est_num),
        .est_x       (est_x),
        .commit      (commit),
        .new_t21     (new_t21),
        .new_t31     (new_t31),
        .new_t32     (new_t32),
        .t21         (t21),
        .t31         (t31),
        .t32         (t32),
        .phi3        (phi3),
        .phi5        (phi5),
        .phi3_shadow (phi3_shadow),
        .phi5_shadow (phi5_shadow),
        .psi_valid   (psi_valid),
        .psi_num     (psi_num),
        .psi_data    (psi_data)
    );

    // ------------------------------------------------------------------------
    // Tap line and schedule
    // ------------------------------------------------------------------------

    wire [95:0]  lane_basis;
    wire         acc_enable;
    wire         acc_first;
    wire         old_valid;
    wire [3:0]   old_slot;
    wire         old_page;
    wire [1:0]   old_lane;
    wire         decide;
    wire [15:0]  decide_num;
    wire         decide_lms_en;
    wire [14:0]  decide_step;
    wire         decide_block;
    wire         decide_enabled;
    wire         lms_valid;
    wire [3:0]   lms_slot;
    wire [1:0]   lms_lane;
    wire [23:0]  regressor;
    wire         sum_strobe;
    wire         push;
    wire [15:0]  push_tag;

    tap_line #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_tap_line (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .enable         (enable),
        .restart        (restart),
        .est_start      (est_start),
        .est_num        (est_num),
        .est_lms_en     (est_lms_en),
        .est_step       (est_step),
        .phi1           (est_x),
        .phi3           (phi3),
        .phi5           (phi5),
        .phi3_shadow    (phi3_shadow),
        .phi5_shadow    (phi5_shadow),
        .commit         (commit),
        .lms_block      (lms_block),
        .active_page    (active_page),
        .mac_valid      (mac_valid),
        .mac_addr       (mac_addr),
        .lane_basis     (lane_basis),
        .acc_enable     (acc_enable),
        .acc_first      (acc_first),
        .old_valid      (old_valid),
        .old_slot       (old_slot),
        .old_page       (old_page),
        .old_lane       (old_lane),
        .decide         (decide),
        .decide_num     (decide_num),
        .decide_lms_en  (decide_lms_en),
        .decide_step    (decide_step),
        .decide_block   (decide_block),
        .decide_enabled (decide_enabled),
        .lms_valid      (lms_valid),
        .lms_slot       (lms_slot),
        .lms_lane       (lms_lane),
        .regressor      (regressor),
        .sum_strobe     (sum_strobe),
        .push           (push),
        .push_tag       (push_tag),
        .bank_busy      (bank_busy)
    );

    // ------------------------------------------------------------------------
    // Lanes and coefficient banks
    // ------------------------------------------------------------------------

    wire [3:0]   lms_write_enable;
    wire [4:0]   lms_write_addr;
    wire [45:0]  lms_write_data;
    wire [255:0] acc;

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : u_lane
            wire        solver_write = cw_valid & (cw_lane == index);
            wire        bank_ren = mac_valid | read_enable[index];
            wire [4:0]  bank_raddr = mac_valid ? mac_addr : read_addr;
            wire        bank_wen = init | solver_write | lms_write_enable[index];
            wire [4:0]  bank_waddr = init ? init_addr[4:0] : (solver_write ? cw_addr : lms_write_addr);
            wire [45:0] bank_wdata = init ? 46'd0 : (solver_write ? cw_data : lms_write_data);
            wire [45:0] coef_word;
            wire [31:0] acc_i;
            wire [31:0] acc_q;

            coef_bank u_coef_bank (
                .clk     (clk_core),
                .scan_en (scan_en),
                .ren     (bank_ren),
                .raddr   (bank_raddr),
                .rdata   (coef_word),
                .wen     (bank_wen),
                .waddr   (bank_waddr),
                .wdata   (bank_wdata)
            );

            mac_lane u_mac (
                .clk        (clk_core),
                .basis      (lane_basis[24*index +: 24]),
                .coef_word  (coef_word),
                .acc_enable (acc_enable),
                .acc_first  (acc_first),
                .acc_i      (acc_i),
                .acc_q      (acc_q)
            );

            assign bank_rdata[46*index +: 46] = coef_word;
            assign acc[64*(3-index) +: 64] = {acc_i, acc_q};

            // Port conflicts
            always @(posedge clk_core) begin
                if (!rst) begin
                    assert (!(mac_valid && lms_write_enable[index] && mac_addr == lms_write_addr))
                        else $error("dsic: lane %0d reads and updates one address in a cycle", index);
                    assert (!(solver_write && lms_write_enable[index]))
                        else $error("dsic: solver and LMS write lane %0d in one cycle", index);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Receive path and LMS
    // ------------------------------------------------------------------------

    wire         err_valid;
    wire [15:0]  err_num;
    wire [27:0]  err_data;

    rx_path #(
        .PERIOD (PERIOD)
    ) u_rx_path (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .init           (init),
        .enable         (enable),
        .restart        (restart),
        .tx_numbering   (tx_numbering),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .can_valid      (can_valid),
        .can_data       (can_data),
        .acc            (acc),
        .sum_strobe     (sum_strobe),
        .push           (push),
        .push_tag       (push_tag),
        .rxs_valid      (rxs_valid),
        .rxs_num        (rxs_num),
        .rxs_data       (rxs_data),
        .err_valid      (err_valid),
        .err_num        (err_num),
        .err_data       (err_data),
        .rx_overrun     (rx_overrun),
        .late           (late),
        .queue_overflow (queue_overflow)
    );

    lms_update #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_lms_update (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .restart        (restart),
        .err_valid      (err_valid),
        .err_num        (err_num),
        .err_data       (err_data),
        .decide         (decide),
        .decide_num     (decide_num),
        .decide_lms_en  (decide_lms_en),
        .decide_step    (decide_step),
        .decide_block   (decide_block),
        .decide_enabled (decide_enabled),
        .lms_valid      (lms_valid),
        .lms_slot       (lms_slot),
        .lms_lane       (lms_lane),
        .regressor      (regressor),
        .old_valid      (old_valid),
        .old_slot       (old_slot),
        .old_page       (old_page),
        .old_lane       (old_lane),
        .bank_rdata     (bank_rdata),
        .write_enable   (lms_write_enable),
        .write_addr     (lms_write_addr),
        .write_data     (lms_write_data)
    );

    // ------------------------------------------------------------------------
    // Training path
    // ------------------------------------------------------------------------

    wire         train_clk;
    wire         solver_clk;
    wire         gram_start;
    wire         gram_mode;
    wire         gram_done;
    wire         solver_start;
    wire         solver_mode;
    wire         solver_done;
    wire         solver_pivot_fail;
    wire         capture_ce;
    wire         capture_we;
    wire [7:0]   capture_addr;
    wire [127:0] capture_wdata;
    wire [127:0] capture_rdata;
    wire         solver_ram_ce;
    wire         solver_ram_we;
    wire [1:0]   solver_ram_select;
    wire [7:0]   solver_ram_addr;
    wire [127:0] solver_ram_wdata;
    wire [127:0] solver_ram_rdata;

    train_capture #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_train_capture (
        .clk               (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .est_start         (est_start),
        .est_num           (est_num),
        .est_mark          (est_mark),
        .psi_valid         (psi_valid),
        .psi_num           (psi_num),
        .psi_data          (psi_data),
        .rxs_valid         (rxs_valid),
        .rxs_num           (rxs_num),
        .rxs_data          (rxs_data),
        .train_start       (train_start),
        .arm               (arm),
        .enable            (enable),
        .delay             (delay),
        .dload             (dload),
        .drop_enable       (drop_enable),
        .armed             (armed),
        .busy              (busy),
        .done              (done),
        .fail              (fail),
        .fail_cause        (fail_cause),
        .retrain_cycles    (retrain_cycles),
        .lms_block         (lms_block),
        .commit            (commit),
        .new_t_valid       (new_t_valid),
        .solve_dload       (solve_dload),
        .solve_drop        (solve_drop),
        .train_clk         (train_clk),
        .solver_clk        (solver_clk),
        .gram_start        (gram_start),
        .gram_mode         (gram_mode),
        .gram_done         (gram_done),
        .solver_start      (solver_start),
        .solver_mode       (solver_mode),
        .solver_done       (solver_done),
        .solver_pivot_fail (solver_pivot_fail),
        .capture_ce        (capture_ce),
        .capture_we        (capture_we),
        .capture_addr      (capture_addr),
        .capture_wdata     (capture_wdata),
        .capture_rdata     (capture_rdata)
    );

    gram_engine #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_gram_engine (
        .clk               (train_clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .start             (gram_start),
        .mode              (gram_mode),
        .done              (gram_done),
        .capture_ce        (capture_ce),
        .capture_we        (capture_we),
        .capture_addr      (capture_addr),
        .capture_wdata     (capture_wdata),
        .capture_rdata     (capture_rdata),
        .t21               (new_t21),
        .t31               (new_t31),
        .t32               (new_t32),
        .solver_ram_ce     (solver_ram_ce),
        .solver_ram_we     (solver_ram_we),
        .solver_ram_select (solver_ram_select),
        .solver_ram_addr   (solver_ram_addr),
        .solver_ram_wdata  (solver_ram_wdata),
        .solver_ram_rdata  (solver_ram_rdata)
    );

    chol_solver #(
        .LINEAR_TAPS (LINEAR_TAPS)
    ) u_chol_solver (
        .clk               (solver_clk),
        .rst               (rst),
        .start             (solver_start),
        .mode              (solver_mode),
        .done              (solver_done),
        .pivot_fail        (solver_pivot_fail),
        .dload             (solve_dload),
        .drop_enable       (solve_drop),
        .active_page       (active_page),
        .ram_ce            (solver_ram_ce),
        .ram_we            (solver_ram_we),
        .ram_select        (solver_ram_select),
        .ram_addr          (solver_ram_addr),
        .ram_wdata         (solver_ram_wdata),
        .ram_rdata         (solver_ram_rdata),
        .new_t21           (new_t21),
        .new_t31           (new_t31),
        .new_t32           (new_t32),
        .cw_valid          (cw_valid),
        .cw_lane           (cw_lane),
        .cw_addr           (cw_addr),
        .cw_data           (cw_data),
        .drop_mask         (drop_mask)
    );

endmodule
