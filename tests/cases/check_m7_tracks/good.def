# Written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6400 5000 ) ;
TRACKS X 16 DO 100 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 78 STEP 64 LAYER M7 ;
TRACKS X 60 DO 133 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 78 STEP 64 LAYER M6 ;
VIAS 1 ;
    - via6_7_32_288_3_1_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48  + ENCLOSURE 11 48 0 11  + ROWCOL 3 1  ;
END VIAS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -16 -2400 ) ( 16 2400 )
        + FIXED ( 80 2500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -16 -2400 ) ( 16 2400 )
        + FIXED ( 144 2500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 4988 ) N ;
END PINS
BLOCKAGES 34 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 5000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 5000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 5000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 5000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 5000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 5000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 5000 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 5000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 5000 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 5000 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 5000 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 5000 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 5000 ) ;
    - LAYER M7 RECT ( 2496 0 ) ( 2528 5000 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 5000 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 5000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 5000 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 5000 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 5000 ) ;
    - LAYER M7 RECT ( 3648 0 ) ( 3680 5000 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 5000 ) ;
    - LAYER M7 RECT ( 4032 0 ) ( 4064 5000 ) ;
    - LAYER M7 RECT ( 4224 0 ) ( 4256 5000 ) ;
    - LAYER M7 RECT ( 4416 0 ) ( 4448 5000 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4640 5000 ) ;
    - LAYER M7 RECT ( 4800 0 ) ( 4832 5000 ) ;
    - LAYER M7 RECT ( 4992 0 ) ( 5024 5000 ) ;
    - LAYER M7 RECT ( 5184 0 ) ( 5216 5000 ) ;
    - LAYER M7 RECT ( 5376 0 ) ( 5408 5000 ) ;
    - LAYER M7 RECT ( 5568 0 ) ( 5600 5000 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 5000 ) ;
    - LAYER M7 RECT ( 5952 0 ) ( 5984 5000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6176 5000 ) ;
    - LAYER M7 RECT ( 6336 0 ) ( 6368 5000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 80 100 ) ( 80 4900 )
      NEW M7 0 + SHAPE STRIPE ( 80 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 80 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 80 4000 ) via6_7_32_288_3_1_80_80
      NEW M7 32 + SHAPE STRIPE ( 1808 100 ) ( 1808 4900 )
      NEW M7 0 + SHAPE STRIPE ( 1808 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 1808 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 1808 4000 ) via6_7_32_288_3_1_80_80
      NEW M7 32 + SHAPE STRIPE ( 3536 100 ) ( 3536 4900 )
      NEW M7 0 + SHAPE STRIPE ( 3536 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 3536 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 3536 4000 ) via6_7_32_288_3_1_80_80
      NEW M7 32 + SHAPE STRIPE ( 5264 100 ) ( 5264 4900 )
      NEW M7 0 + SHAPE STRIPE ( 5264 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 5264 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 5264 4000 ) via6_7_32_288_3_1_80_80
      NEW M6 288 + SHAPE STRIPE ( 100 1000 ) ( 6300 * )
    ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 144 100 ) ( 144 4900 )
      NEW M7 0 + SHAPE STRIPE ( 144 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 144 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 144 4000 ) via6_7_32_288_3_1_80_80
      NEW M7 32 + SHAPE STRIPE ( 1872 100 ) ( 1872 4900 )
      NEW M7 0 + SHAPE STRIPE ( 1872 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 1872 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 1872 4000 ) via6_7_32_288_3_1_80_80
      NEW M7 32 + SHAPE STRIPE ( 3600 100 ) ( 3600 4900 )
      NEW M7 0 + SHAPE STRIPE ( 3600 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 3600 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 3600 4000 ) via6_7_32_288_3_1_80_80
      NEW M7 32 + SHAPE STRIPE ( 5328 100 ) ( 5328 4900 )
      NEW M7 0 + SHAPE STRIPE ( 5328 1000 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 5328 2500 ) via6_7_32_288_3_1_80_80
      NEW M7 0 + SHAPE STRIPE ( 5328 4000 ) via6_7_32_288_3_1_80_80
      NEW M6 288 + SHAPE STRIPE ( 100 2500 ) ( 6300 * )
    ;
END SPECIALNETS
NETS 3 ;
    - net_a ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M6 ( 400 1520 ) ( 272 * ) VIA67
      NEW M7 ( 272 1520 ) ( * 3280 ) VIA67
      NEW M6 ( 272 3280 ) ( 5000 * )
    ;
    - net_b ( u_third Y ) ( u_fourth A ) + USE SIGNAL
      + ROUTED M7 ( 656 720 ) ( 656 2000 0 )
      NEW M7 ( 656 2000 ) RECT ( -16 -40 16 0 )
      NEW M6 ( 656 720 ) VIA67
    ;
    - net_c ( u_fifth Y ) ( u_sixth A ) + USE SIGNAL
      + ROUTED M7 ( 1296 4000 ) VIA78
      NEW M8 ( 1296 4000 ) ( 3000 * )
    ;
END NETS
END DESIGN
