# Written by make_cases.py from check_views_lef/good.lef (a RECT with three coordinates)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsic
  FOREIGN dsic 0 0 ;
  CLASS BLOCK ;
  SIZE 6.400 BY 5.000 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  2.988 4.976 3.012 5.000 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0.064 0.100 0.096 4.900 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  0.128 0.100 0.160 4.900 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
        RECT  0.000 0.000 6.400 ;
    LAYER M6 ;
        RECT  0.000 0.000 6.400 5.000 ;
    LAYER M7 ;
        RECT  0.256 0.000 0.352 5.000 ;
        RECT  0.448 0.000 0.544 5.000 ;
        RECT  0.640 0.000 0.736 5.000 ;
        RECT  0.832 0.000 0.928 5.000 ;
        RECT  1.024 0.000 1.120 5.000 ;
        RECT  1.216 0.000 1.312 5.000 ;
        RECT  1.408 0.000 1.504 5.000 ;
        RECT  1.600 0.000 1.696 5.000 ;
        RECT  1.792 0.000 1.888 5.000 ;
        RECT  1.984 0.000 2.080 5.000 ;
        RECT  2.176 0.000 2.272 5.000 ;
        RECT  2.368 0.000 2.464 5.000 ;
        RECT  2.560 0.000 2.656 5.000 ;
        RECT  2.752 0.000 2.848 5.000 ;
        RECT  2.944 0.000 3.040 5.000 ;
        RECT  3.136 0.000 3.232 5.000 ;
        RECT  3.328 0.000 3.424 5.000 ;
        RECT  3.520 0.000 3.616 5.000 ;
        RECT  3.712 0.000 3.808 5.000 ;
        RECT  3.904 0.000 4.000 5.000 ;
        RECT  4.096 0.000 4.192 5.000 ;
        RECT  4.288 0.000 4.384 5.000 ;
        RECT  4.480 0.000 4.576 5.000 ;
        RECT  4.672 0.000 4.768 5.000 ;
        RECT  4.864 0.000 4.960 5.000 ;
        RECT  5.056 0.000 5.152 5.000 ;
        RECT  5.248 0.000 5.344 5.000 ;
        RECT  5.440 0.000 5.536 5.000 ;
        RECT  5.632 0.000 5.728 5.000 ;
        RECT  5.824 0.000 5.920 5.000 ;
        RECT  6.016 0.000 6.112 5.000 ;
        RECT  6.208 0.000 6.304 5.000 ;
  END
END dsic
END LIBRARY
