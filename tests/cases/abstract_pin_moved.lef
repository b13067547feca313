# expect: FAIL pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO citrine_ibc
  CLASS BLOCK ;
  SIZE 205.632 BY 128.52 ;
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
        RECT  104.352 63.076 104.376 63.160 ;
    END
  END ref_adv
  OBS
    LAYER M1 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M2 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M3 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M4 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M5 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M6 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M7 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M8 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
    LAYER M9 ;
     RECT  0 0 205.632 64.26 ;
     RECT  0 64.26 102.816 128.52 ;
  END
END citrine_ibc
END LIBRARY
