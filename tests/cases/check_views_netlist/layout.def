# Written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 21 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - u_lane\[0\].u_coef_bank.u_macro fakeregfile_32x46 + PLACED ( 108 0 ) N ;
    - u_chain.inverter\[0\] INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - u_chain.inverter\[1\] INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - u_chain.inverter\[2\] INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - u_chain.inverter\[3\] INVx1_ASAP7_75t_L + PLACED ( 324 0 ) N ;
    - u_chain.inverter\[4\] INVx1_ASAP7_75t_R + PLACED ( 378 0 ) N ;
    - u_chain.inverter\[5\] INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - u_chain.inverter\[6\] INVx1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - u_chain.inverter\[7\] INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 594 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - FILLER_FILLER_ASAP7_75t_R_0 FILLER_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - FILLER_FILLER_ASAP7_75t_R_1 FILLER_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - FILLER_FILLER_ASAP7_75t_R_2 FILLER_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - FILLER_FILLER_ASAP7_75t_R_3 FILLER_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - FILLER_FILLER_ASAP7_75t_R_4 FILLER_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - FILLER_FILLERxp5_ASAP7_75t_L_0 FILLERxp5_ASAP7_75t_L + PLACED ( 1026 0 ) N ;
    - FILLER_FILLERxp5_ASAP7_75t_L_1 FILLERxp5_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
