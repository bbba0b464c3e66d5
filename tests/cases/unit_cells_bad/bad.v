// Two cells fit no row: a register of a unit that the table does not list,
// and an inverter whose output reaches nothing
module dsic (clk_core, rx_valid, can_valid);
  input clk_core;
  input rx_valid;
  output can_valid;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  INVx1_ASAP7_75t_R _000101_ (
    .A(rx_valid),
    .Y(_000001_)
  );
  DFFHQNx1_ASAP7_75t_R \u_rx_path.valid_q$_DFF_P_  (
    .CLK(clk_core),
    .D(_000001_),
    .QN(_000002_)
  );
  INVx1_ASAP7_75t_R _000102_ (
    .A(_000002_),
    .Y(can_valid)
  );
  DFFHQNx1_ASAP7_75t_R \u_rx_spare.valid_q$_DFF_P_  (
    .CLK(clk_core),
    .D(_000002_),
    .QN(_000003_)
  );
  INVx1_ASAP7_75t_R _000103_ (
    .A(_000003_),
    .Y(_000004_)
  );
endmodule
