VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpa_pool ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504576 496800 ) ;
COMPONENTS 4 ;
    - u_slice0 mpa_slice + FIXED ( 0 32400 ) N ;
    - u_slice1 mpa_slice + FIXED ( 274320 32400 ) N ;
    - u_reset_sync.first SDFHx1_ASAP7_75t_R + PLACED ( 100000 145000 ) N ;
    - _00001_ SDFHx1_ASAP7_75t_R + PLACED ( 250000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 252300 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 400000 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 252012 496680 ) N ;
    - result0_hit + NET result0_hit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 252012 120 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( _00001_ CLK ) ( u_reset_sync.first CLK ) ( u_slice0 clk ) ( u_slice1 clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - chain_0 ( u_slice0 scan_out[0] ) ( _00001_ SI ) + USE SIGNAL ;
    - chain_1 ( _00001_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - result0_hit ( u_reset_sync.first QN ) ( PIN result0_hit ) + USE SIGNAL ;
END NETS
END DESIGN
