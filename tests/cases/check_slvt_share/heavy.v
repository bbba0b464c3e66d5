// Written by make_cases.py (30% SLVT)
module dsic (clk_core, tx_valid, can_valid);
 input clk_core;
 input tx_valid;
 output can_valid;
 wire [100:0] chain;
 assign chain[0] = tx_valid;
 assign can_valid = chain[100];
 INVx1_ASAP7_75t_SL \u_chain.inverter[0]  (.A(chain[0]),
    .Y(chain[1]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[1]  (.A(chain[1]),
    .Y(chain[2]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[2]  (.A(chain[2]),
    .Y(chain[3]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[3]  (.A(chain[3]),
    .Y(chain[4]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[4]  (.A(chain[4]),
    .Y(chain[5]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[5]  (.A(chain[5]),
    .Y(chain[6]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[6]  (.A(chain[6]),
    .Y(chain[7]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[7]  (.A(chain[7]),
    .Y(chain[8]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[8]  (.A(chain[8]),
    .Y(chain[9]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[9]  (.A(chain[9]),
    .Y(chain[10]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[10]  (.A(chain[10]),
    .Y(chain[11]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[11]  (.A(chain[11]),
    .Y(chain[12]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[12]  (.A(chain[12]),
    .Y(chain[13]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[13]  (.A(chain[13]),
    .Y(chain[14]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[14]  (.A(chain[14]),
    .Y(chain[15]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[15]  (.A(chain[15]),
    .Y(chain[16]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[16]  (.A(chain[16]),
    .Y(chain[17]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[17]  (.A(chain[17]),
    .Y(chain[18]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[18]  (.A(chain[18]),
    .Y(chain[19]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[19]  (.A(chain[19]),
    .Y(chain[20]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[20]  (.A(chain[20]),
    .Y(chain[21]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[21]  (.A(chain[21]),
    .Y(chain[22]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[22]  (.A(chain[22]),
    .Y(chain[23]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[23]  (.A(chain[23]),
    .Y(chain[24]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[24]  (.A(chain[24]),
    .Y(chain[25]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[25]  (.A(chain[25]),
    .Y(chain[26]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[26]  (.A(chain[26]),
    .Y(chain[27]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[27]  (.A(chain[27]),
    .Y(chain[28]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[28]  (.A(chain[28]),
    .Y(chain[29]));
 INVx1_ASAP7_75t_SL \u_chain.inverter[29]  (.A(chain[29]),
    .Y(chain[30]));
 INVx1_ASAP7_75t_R \u_chain.inverter[30]  (.A(chain[30]),
    .Y(chain[31]));
 INVx1_ASAP7_75t_L \u_chain.inverter[31]  (.A(chain[31]),
    .Y(chain[32]));
 INVx1_ASAP7_75t_R \u_chain.inverter[32]  (.A(chain[32]),
    .Y(chain[33]));
 INVx1_ASAP7_75t_L \u_chain.inverter[33]  (.A(chain[33]),
    .Y(chain[34]));
 INVx1_ASAP7_75t_R \u_chain.inverter[34]  (.A(chain[34]),
    .Y(chain[35]));
 INVx1_ASAP7_75t_L \u_chain.inverter[35]  (.A(chain[35]),
    .Y(chain[36]));
 INVx1_ASAP7_75t_R \u_chain.inverter[36]  (.A(chain[36]),
    .Y(chain[37]));
 INVx1_ASAP7_75t_L \u_chain.inverter[37]  (.A(chain[37]),
    .Y(chain[38]));
 INVx1_ASAP7_75t_R \u_chain.inverter[38]  (.A(chain[38]),
    .Y(chain[39]));
 INVx1_ASAP7_75t_L \u_chain.inverter[39]  (.A(chain[39]),
    .Y(chain[40]));
 INVx1_ASAP7_75t_R \u_chain.inverter[40]  (.A(chain[40]),
    .Y(chain[41]));
 INVx1_ASAP7_75t_L \u_chain.inverter[41]  (.A(chain[41]),
    .Y(chain[42]));
 INVx1_ASAP7_75t_R \u_chain.inverter[42]  (.A(chain[42]),
    .Y(chain[43]));
 INVx1_ASAP7_75t_L \u_chain.inverter[43]  (.A(chain[43]),
    .Y(chain[44]));
 INVx1_ASAP7_75t_R \u_chain.inverter[44]  (.A(chain[44]),
    .Y(chain[45]));
 INVx1_ASAP7_75t_L \u_chain.inverter[45]  (.A(chain[45]),
    .Y(chain[46]));
 INVx1_ASAP7_75t_R \u_chain.inverter[46]  (.A(chain[46]),
    .Y(chain[47]));
 INVx1_ASAP7_75t_L \u_chain.inverter[47]  (.A(chain[47]),
    .Y(chain[48]));
 INVx1_ASAP7_75t_R \u_chain.inverter[48]  (.A(chain[48]),
    .Y(chain[49]));
 INVx1_ASAP7_75t_L \u_chain.inverter[49]  (.A(chain[49]),
    .Y(chain[50]));
 INVx1_ASAP7_75t_R \u_chain.inverter[50]  (.A(chain[50]),
    .Y(chain[51]));
 INVx1_ASAP7_75t_L \u_chain.inverter[51]  (.A(chain[51]),
    .Y(chain[52]));
 INVx1_ASAP7_75t_R \u_chain.inverter[52]  (.A(chain[52]),
    .Y(chain[53]));
 INVx1_ASAP7_75t_L \u_chain.inverter[53]  (.A(chain[53]),
    .Y(chain[54]));
 INVx1_ASAP7_75t_R \u_chain.inverter[54]  (.A(chain[54]),
    .Y(chain[55]));
 INVx1_ASAP7_75t_L \u_chain.inverter[55]  (.A(chain[55]),
    .Y(chain[56]));
 INVx1_ASAP7_75t_R \u_chain.inverter[56]  (.A(chain[56]),
    .Y(chain[57]));
 INVx1_ASAP7_75t_L \u_chain.inverter[57]  (.A(chain[57]),
    .Y(chain[58]));
 INVx1_ASAP7_75t_R \u_chain.inverter[58]  (.A(chain[58]),
    .Y(chain[59]));
 INVx1_ASAP7_75t_L \u_chain.inverter[59]  (.A(chain[59]),
    .Y(chain[60]));
 INVx1_ASAP7_75t_R \u_chain.inverter[60]  (.A(chain[60]),
    .Y(chain[61]));
 INVx1_ASAP7_75t_L \u_chain.inverter[61]  (.A(chain[61]),
    .Y(chain[62]));
 INVx1_ASAP7_75t_R \u_chain.inverter[62]  (.A(chain[62]),
    .Y(chain[63]));
 INVx1_ASAP7_75t_L \u_chain.inverter[63]  (.A(chain[63]),
    .Y(chain[64]));
 INVx1_ASAP7_75t_R \u_chain.inverter[64]  (.A(chain[64]),
    .Y(chain[65]));
 INVx1_ASAP7_75t_L \u_chain.inverter[65]  (.A(chain[65]),
    .Y(chain[66]));
 INVx1_ASAP7_75t_R \u_chain.inverter[66]  (.A(chain[66]),
    .Y(chain[67]));
 INVx1_ASAP7_75t_L \u_chain.inverter[67]  (.A(chain[67]),
    .Y(chain[68]));
 INVx1_ASAP7_75t_R \u_chain.inverter[68]  (.A(chain[68]),
    .Y(chain[69]));
 INVx1_ASAP7_75t_L \u_chain.inverter[69]  (.A(chain[69]),
    .Y(chain[70]));
 INVx1_ASAP7_75t_R \u_chain.inverter[70]  (.A(chain[70]),
    .Y(chain[71]));
 INVx1_ASAP7_75t_L \u_chain.inverter[71]  (.A(chain[71]),
    .Y(chain[72]));
 INVx1_ASAP7_75t_R \u_chain.inverter[72]  (.A(chain[72]),
    .Y(chain[73]));
 INVx1_ASAP7_75t_L \u_chain.inverter[73]  (.A(chain[73]),
    .Y(chain[74]));
 INVx1_ASAP7_75t_R \u_chain.inverter[74]  (.A(chain[74]),
    .Y(chain[75]));
 INVx1_ASAP7_75t_L \u_chain.inverter[75]  (.A(chain[75]),
    .Y(chain[76]));
 INVx1_ASAP7_75t_R \u_chain.inverter[76]  (.A(chain[76]),
    .Y(chain[77]));
 INVx1_ASAP7_75t_L \u_chain.inverter[77]  (.A(chain[77]),
    .Y(chain[78]));
 INVx1_ASAP7_75t_R \u_chain.inverter[78]  (.A(chain[78]),
    .Y(chain[79]));
 INVx1_ASAP7_75t_L \u_chain.inverter[79]  (.A(chain[79]),
    .Y(chain[80]));
 INVx1_ASAP7_75t_R \u_chain.inverter[80]  (.A(chain[80]),
    .Y(chain[81]));
 INVx1_ASAP7_75t_L \u_chain.inverter[81]  (.A(chain[81]),
    .Y(chain[82]));
 INVx1_ASAP7_75t_R \u_chain.inverter[82]  (.A(chain[82]),
    .Y(chain[83]));
 INVx1_ASAP7_75t_L \u_chain.inverter[83]  (.A(chain[83]),
    .Y(chain[84]));
 INVx1_ASAP7_75t_R \u_chain.inverter[84]  (.A(chain[84]),
    .Y(chain[85]));
 INVx1_ASAP7_75t_L \u_chain.inverter[85]  (.A(chain[85]),
    .Y(chain[86]));
 INVx1_ASAP7_75t_R \u_chain.inverter[86]  (.A(chain[86]),
    .Y(chain[87]));
 INVx1_ASAP7_75t_L \u_chain.inverter[87]  (.A(chain[87]),
    .Y(chain[88]));
 INVx1_ASAP7_75t_R \u_chain.inverter[88]  (.A(chain[88]),
    .Y(chain[89]));
 INVx1_ASAP7_75t_L \u_chain.inverter[89]  (.A(chain[89]),
    .Y(chain[90]));
 INVx1_ASAP7_75t_R \u_chain.inverter[90]  (.A(chain[90]),
    .Y(chain[91]));
 INVx1_ASAP7_75t_L \u_chain.inverter[91]  (.A(chain[91]),
    .Y(chain[92]));
 INVx1_ASAP7_75t_R \u_chain.inverter[92]  (.A(chain[92]),
    .Y(chain[93]));
 INVx1_ASAP7_75t_L \u_chain.inverter[93]  (.A(chain[93]),
    .Y(chain[94]));
 INVx1_ASAP7_75t_R \u_chain.inverter[94]  (.A(chain[94]),
    .Y(chain[95]));
 INVx1_ASAP7_75t_L \u_chain.inverter[95]  (.A(chain[95]),
    .Y(chain[96]));
 INVx1_ASAP7_75t_R \u_chain.inverter[96]  (.A(chain[96]),
    .Y(chain[97]));
 INVx1_ASAP7_75t_L \u_chain.inverter[97]  (.A(chain[97]),
    .Y(chain[98]));
 INVx1_ASAP7_75t_R \u_chain.inverter[98]  (.A(chain[98]),
    .Y(chain[99]));
 INVx1_ASAP7_75t_L \u_chain.inverter[99]  (.A(chain[99]),
    .Y(chain[100]));
 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_1 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_2 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_3 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_4 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_5 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_6 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_7 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_8 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_9 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_10 ();
 TAPCELL_ASAP7_75t_R PHY_TAP_11 ();
 fakeregfile_32x46 \u_lane[0].u_coef_bank.u_macro  (.clk(clk_core));
endmodule
