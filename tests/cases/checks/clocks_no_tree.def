# Bad input of the clock check: apb_clk reaches its two flops with no clock buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - core_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 4968 9990 ) N ;
    - core_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9990 4860 ) N ;
    - core_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 9990 9990 ) N ;
    - core_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 9990 15120 ) N ;
    - apb_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 4860 ) N ;
    - apb_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 15012 15120 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 10020 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 0 )
        + PLACED ( 20000 10020 ) S ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( core_clock_buffer A ) + USE CLOCK ;
    - core_clock ( core_clock_buffer Y ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) ( core_flop_2 CLK ) + USE CLOCK ;
    - apb_clk ( PIN apb_clk ) ( apb_flop_0 CLK ) ( apb_flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
