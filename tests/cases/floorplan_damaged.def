VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230256 108000 ) ;
COMPONENTS 3 ;
    - lane\[0\].u_lane.u_low.u_macro fakeram_256x64 + FIXED ( 40176 0 ) N ;
    - lane\[0\].u_lane.u_high.u_macro fakeram_256x64 + FIXED ( 70976 0 ) N ;
    - _00001_ BUFx2_ASAP7_75t_R + PLACED ( 57000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 230136 54012 ) N ;
    - result0_hit + NET result0_hit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 12 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( _00001_ A ) + USE SIGNAL ;
    - result0_hit ( PIN result0_hit ) ( _00001_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
