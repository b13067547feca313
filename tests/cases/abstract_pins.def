# hand-off abstract cases: outline of flow/config.mk, two pins and wires beside clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citrine_ibc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 126900 ) ( 101520 126900 ) ( 101520 63450 ) ( 203040 63450 ) ( 203040 0 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 98796 42 ) N ;
    - ref_adv + NET ref_adv + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 104364 63408 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 98748 100 ) VIA45 ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) + USE CLOCK
      + ROUTED M5 ( 98796 12 ) ( * 2000 ) ;
    - u_search.u_sequencer._0873_ + USE SIGNAL
      + ROUTED M5 ( 98844 64 ) ( * 3000 ) ;
END NETS
END DESIGN
