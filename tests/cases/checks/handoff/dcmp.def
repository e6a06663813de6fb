# Routed DEF of the hand-off check's small layout: a 10 um block with its supply grid on M8 and M9
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - out_inv INVx1_ASAP7_75t_R + PLACED ( 6480 4860 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 3000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 7000 5000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5016 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4008 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 9958 5016 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6024 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3000 1000 ) ( 3000 9000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 3000 ) ( 9000 3000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 7000 1000 ) ( 7000 9000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 7000 ) ( 9000 7000 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( flop CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( flop D ) + USE SIGNAL ;
    - q_n ( flop QN ) ( out_inv A ) + USE SIGNAL ;
    - q_out ( out_inv Y ) ( PIN q_out ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
