# Written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 8640 ) ;
ROW ROW_0 asap7sc7p5t 10800 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10800 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 10800 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 10800 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 10800 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 10800 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 10800 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 10800 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 10800 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 10800 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 10800 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 10800 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 10800 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 10800 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 10800 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 10800 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 10800 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 10800 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 10800 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 10800 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 10800 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 10800 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 10800 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 10800 7290 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_lane\[0\].u_coef_bank.read_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
    - u_lane\[0\].u_coef_bank.read_word\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11934 2700 ) N ;
    - u_lane\[0\].u_coef_bank.read_word\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11988 2430 ) FS ;
    - u_lane\[0\].u_coef_bank.read_word\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11880 3510 ) FS ;
    - u_lane\[0\].u_coef_bank.read_word\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11934 2700 ) N ;
    - u_lane\[0\].u_coef_bank.read_word\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11988 4320 ) N ;
    - u_lane\[0\].u_coef_bank.read_word\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11880 4050 ) FS ;
    - u_lane\[0\].u_coef_bank.read_word\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11934 4050 ) FS ;
    - u_lane\[0\].u_coef_bank.read_word\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11988 4050 ) FS ;
    - u_lane\[0\].u_coef_bank.read_word\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11880 5130 ) FS ;
    - u_lane\[0\].u_coef_bank.read_word\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11934 4860 ) N ;
    - u_lane\[0\].u_coef_bank.read_word\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11988 5130 ) FS ;
    - other_cell INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
END COMPONENTS
END DESIGN
