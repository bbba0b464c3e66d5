# Written by make_cases.py: the NAND2 of cluster 0 removed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62154 42120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1111 BY 148 STEP 54 270 ;
COMPONENTS 48 ;
    - u_macro fakeregfile_32x46 + FIXED ( 27000 12420 ) N ;
    - spare_tie_0000 TIELOx1_ASAP7_75t_R + PLACED ( 15120 10260 ) N ;
    - spare_nor2_0000 NOR2x1_ASAP7_75t_R + PLACED ( 15768 10260 ) N ;
    - spare_inv_0000 INVx1_ASAP7_75t_R + PLACED ( 15930 10260 ) N ;
    - spare_inv_0001 INVx1_ASAP7_75t_R + PLACED ( 16092 10260 ) N ;
    - spare_buf_0000 BUFx2_ASAP7_75t_R + PLACED ( 16362 10260 ) N ;
    - spare_ao21_0000 AO21x1_ASAP7_75t_R + PLACED ( 16686 10260 ) N ;
    - spare_ao22_0000 AO22x1_ASAP7_75t_R + PLACED ( 17172 10260 ) N ;
    - spare_oa21_0000 OA21x2_ASAP7_75t_R + PLACED ( 17550 10260 ) N ;
    - spare_oa22_0000 OA22x2_ASAP7_75t_R + PLACED ( 18090 10260 ) N ;
    - spare_xor2_0000 XOR2x1_ASAP7_75t_R + PLACED ( 18738 10260 ) N ;
    - spare_flop_0000 SDFHx1_ASAP7_75t_R + PLACED ( 20088 10260 ) N ;
    - spare_tie_0001 TIELOx1_ASAP7_75t_R + PLACED ( 45360 10260 ) N ;
    - spare_nand2_0001 NAND2x1_ASAP7_75t_R + PLACED ( 45684 10260 ) N ;
    - spare_nor2_0001 NOR2x1_ASAP7_75t_R + PLACED ( 46008 10260 ) N ;
    - spare_inv_0002 INVx1_ASAP7_75t_R + PLACED ( 46170 10260 ) N ;
    - spare_inv_0003 INVx1_ASAP7_75t_R + PLACED ( 46332 10260 ) N ;
    - spare_buf_0001 BUFx2_ASAP7_75t_R + PLACED ( 46602 10260 ) N ;
    - spare_ao21_0001 AO21x1_ASAP7_75t_R + PLACED ( 46926 10260 ) N ;
    - spare_ao22_0001 AO22x1_ASAP7_75t_R + PLACED ( 47412 10260 ) N ;
    - spare_oa21_0001 OA21x2_ASAP7_75t_R + PLACED ( 47790 10260 ) N ;
    - spare_oa22_0001 OA22x2_ASAP7_75t_R + PLACED ( 48330 10260 ) N ;
    - spare_xor2_0001 XOR2x1_ASAP7_75t_R + PLACED ( 48978 10260 ) N ;
    - spare_flop_0001 SDFHx1_ASAP7_75t_R + PLACED ( 50328 10260 ) N ;
    - spare_tie_0002 TIELOx1_ASAP7_75t_R + PLACED ( 15120 30240 ) N ;
    - spare_nand2_0002 NAND2x1_ASAP7_75t_R + PLACED ( 15444 30240 ) N ;
    - spare_nor2_0002 NOR2x1_ASAP7_75t_R + PLACED ( 15768 30240 ) N ;
    - spare_inv_0004 INVx1_ASAP7_75t_R + PLACED ( 15930 30240 ) N ;
    - spare_inv_0005 INVx1_ASAP7_75t_R + PLACED ( 16092 30240 ) N ;
    - spare_buf_0002 BUFx2_ASAP7_75t_R + PLACED ( 16362 30240 ) N ;
    - spare_ao21_0002 AO21x1_ASAP7_75t_R + PLACED ( 16686 30240 ) N ;
    - spare_ao22_0002 AO22x1_ASAP7_75t_R + PLACED ( 17172 30240 ) N ;
    - spare_oa21_0002 OA21x2_ASAP7_75t_R + PLACED ( 17550 30240 ) N ;
    - spare_oa22_0002 OA22x2_ASAP7_75t_R + PLACED ( 18090 30240 ) N ;
    - spare_xor2_0002 XOR2x1_ASAP7_75t_R + PLACED ( 18738 30240 ) N ;
    - spare_flop_0002 SDFHx1_ASAP7_75t_R + PLACED ( 20088 30240 ) N ;
    - spare_tie_0003 TIELOx1_ASAP7_75t_R + PLACED ( 45360 30240 ) N ;
    - spare_nand2_0003 NAND2x1_ASAP7_75t_R + PLACED ( 45684 30240 ) N ;
    - spare_nor2_0003 NOR2x1_ASAP7_75t_R + PLACED ( 46008 30240 ) N ;
    - spare_inv_0006 INVx1_ASAP7_75t_R + PLACED ( 46170 30240 ) N ;
    - spare_inv_0007 INVx1_ASAP7_75t_R + PLACED ( 46332 30240 ) N ;
    - spare_buf_0003 BUFx2_ASAP7_75t_R + PLACED ( 46602 30240 ) N ;
    - spare_ao21_0003 AO21x1_ASAP7_75t_R + PLACED ( 46926 30240 ) N ;
    - spare_ao22_0003 AO22x1_ASAP7_75t_R + PLACED ( 47412 30240 ) N ;
    - spare_oa21_0003 OA21x2_ASAP7_75t_R + PLACED ( 47790 30240 ) N ;
    - spare_oa22_0003 OA22x2_ASAP7_75t_R + PLACED ( 48330 30240 ) N ;
    - spare_xor2_0003 XOR2x1_ASAP7_75t_R + PLACED ( 48978 30240 ) N ;
    - spare_flop_0003 SDFHx1_ASAP7_75t_R + PLACED ( 50328 30240 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_tie_0000 ( spare_tie_0000 L ) ( spare_nor2_0000 A ) ( spare_nor2_0000 B ) ( spare_inv_0000 A ) ( spare_inv_0001 A ) ( spare_buf_0000 A ) ( spare_ao21_0000 A1 ) ( spare_ao21_0000 A2 ) ( spare_ao21_0000 B ) ( spare_ao22_0000 A1 ) ( spare_ao22_0000 A2 ) ( spare_ao22_0000 B1 ) ( spare_ao22_0000 B2 ) ( spare_oa21_0000 A1 ) ( spare_oa21_0000 A2 ) ( spare_oa21_0000 B ) ( spare_oa22_0000 A1 ) ( spare_oa22_0000 A2 ) ( spare_oa22_0000 B1 ) ( spare_oa22_0000 B2 ) ( spare_xor2_0000 A ) ( spare_xor2_0000 B ) ( spare_flop_0000 CLK ) ( spare_flop_0000 D ) ( spare_flop_0000 SE ) ( spare_flop_0000 SI ) + USE SIGNAL ;
    - spare_tie_0001 ( spare_tie_0001 L ) ( spare_nand2_0001 A ) ( spare_nand2_0001 B ) ( spare_nor2_0001 A ) ( spare_nor2_0001 B ) ( spare_inv_0002 A ) ( spare_inv_0003 A ) ( spare_buf_0001 A ) ( spare_ao21_0001 A1 ) ( spare_ao21_0001 A2 ) ( spare_ao21_0001 B ) ( spare_ao22_0001 A1 ) ( spare_ao22_0001 A2 ) ( spare_ao22_0001 B1 ) ( spare_ao22_0001 B2 ) ( spare_oa21_0001 A1 ) ( spare_oa21_0001 A2 ) ( spare_oa21_0001 B ) ( spare_oa22_0001 A1 ) ( spare_oa22_0001 A2 ) ( spare_oa22_0001 B1 ) ( spare_oa22_0001 B2 ) ( spare_xor2_0001 A ) ( spare_xor2_0001 B ) ( spare_flop_0001 CLK ) ( spare_flop_0001 D ) ( spare_flop_0001 SE ) ( spare_flop_0001 SI ) + USE SIGNAL ;
    - spare_tie_0002 ( spare_tie_0002 L ) ( spare_nand2_0002 A ) ( spare_nand2_0002 B ) ( spare_nor2_0002 A ) ( spare_nor2_0002 B ) ( spare_inv_0004 A ) ( spare_inv_0005 A ) ( spare_buf_0002 A ) ( spare_ao21_0002 A1 ) ( spare_ao21_0002 A2 ) ( spare_ao21_0002 B ) ( spare_ao22_0002 A1 ) ( spare_ao22_0002 A2 ) ( spare_ao22_0002 B1 ) ( spare_ao22_0002 B2 ) ( spare_oa21_0002 A1 ) ( spare_oa21_0002 A2 ) ( spare_oa21_0002 B ) ( spare_oa22_0002 A1 ) ( spare_oa22_0002 A2 ) ( spare_oa22_0002 B1 ) ( spare_oa22_0002 B2 ) ( spare_xor2_0002 A ) ( spare_xor2_0002 B ) ( spare_flop_0002 CLK ) ( spare_flop_0002 D ) ( spare_flop_0002 SE ) ( spare_flop_0002 SI ) + USE SIGNAL ;
    - spare_tie_0003 ( spare_tie_0003 L ) ( spare_nand2_0003 A ) ( spare_nand2_0003 B ) ( spare_nor2_0003 A ) ( spare_nor2_0003 B ) ( spare_inv_0006 A ) ( spare_inv_0007 A ) ( spare_buf_0003 A ) ( spare_ao21_0003 A1 ) ( spare_ao21_0003 A2 ) ( spare_ao21_0003 B ) ( spare_ao22_0003 A1 ) ( spare_ao22_0003 A2 ) ( spare_ao22_0003 B1 ) ( spare_ao22_0003 B2 ) ( spare_oa21_0003 A1 ) ( spare_oa21_0003 A2 ) ( spare_oa21_0003 B ) ( spare_oa22_0003 A1 ) ( spare_oa22_0003 A2 ) ( spare_oa22_0003 B1 ) ( spare_oa22_0003 B2 ) ( spare_xor2_0003 A ) ( spare_xor2_0003 B ) ( spare_flop_0003 CLK ) ( spare_flop_0003 D ) ( spare_flop_0003 SE ) ( spare_flop_0003 SI ) + USE SIGNAL ;
END NETS
END DESIGN
