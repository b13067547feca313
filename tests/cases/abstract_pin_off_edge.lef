# expect: FAIL is not on the outline edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO citrine_ibc
  CLASS BLOCK ;
  SIZE 203.04 BY 126.9 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 0.000 98.808 0.084 ;
    END
  END clk
  PIN ref_adv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.352 63.266 104.376 63.350 ;
    END
  END ref_adv
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M2 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M3 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M4 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M5 ;
     RECT  0.000 0.000 98.712 0.156 ;
     RECT  98.880 0.000 203.040 0.156 ;
     RECT  0.000 0.156 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
     RECT  98.736 0.077 98.760 0.123 ;
     RECT  98.832 0.052 98.856 0.156 ;
    LAYER M6 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M7 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M8 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
    LAYER M9 ;
     RECT  0.000 0.000 203.040 63.450 ;
     RECT  0.000 63.450 101.520 126.900 ;
  END
END citrine_ibc
END LIBRARY
