// Written by make_cases.py
module dsic (can_valid,
    clk_core,
    tx_valid,
    tx_data);
 output can_valid;
 input clk_core;
 input tx_valid;
 input [1:0] tx_data;
 wire [8:0] chain;
 wire \u_lane[0].read[1] ;
 wire \u_lane[0].read[0] ;
 BUFx2_ASAP7_75t_R input1 (.A(tx_valid),
    .Y(chain[0]));
 INVx1_ASAP7_75t_R \u_chain.inverter[0]  (.A(chain[0]),
    .Y(chain[1]));
 INVx1_ASAP7_75t_L \u_chain.inverter[1]  (.A(chain[1]),
    .Y(chain[2]));
 INVx1_ASAP7_75t_R \u_chain.inverter[2]  (.A(chain[2]),
    .Y(chain[3]));
 INVx1_ASAP7_75t_L \u_chain.inverter[3]  (.A(chain[3]),
    .Y(chain[4]));
 INVx1_ASAP7_75t_R \u_chain.inverter[4]  (.A(chain[4]),
    .Y(chain[5]));
 INVx1_ASAP7_75t_L \u_chain.inverter[5]  (.A(chain[5]),
    .Y(chain[6]));
 INVx1_ASAP7_75t_R \u_chain.inverter[6]  (.A(chain[6]),
    .Y(chain[7]));
 INVx1_ASAP7_75t_L \u_chain.inverter[7]  (.A(chain[7]),
    .Y(chain[8]));
 BUFx2_ASAP7_75t_R output2 (.A(chain[8]),
    .Y(can_valid));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 fakeregfile_32x46 \u_lane[0].u_coef_bank.u_macro  (.clk(clk_core),
    .rd_out({\u_lane[0].read[1] ,
    \u_lane[0].read[0] }),
    .wd_in({tx_data[1],
    tx_data[0]}),
    .we_in());
endmodule
