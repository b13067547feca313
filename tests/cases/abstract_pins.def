# hand-off abstract cases: outline of flow/config.mk and two pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citrine_ibc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 128520 ) ( 102816 128520 ) ( 102816 64260 ) ( 205632 64260 ) ( 205632 0 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 98796 42 ) N ;
    - ref_adv + NET ref_adv + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104364 64118 ) N ;
END PINS
END DESIGN
