VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
COMPONENTS 13 ;
    - u_channel_0 dwp_channel + FIXED ( 50000 100000 ) N ;
    - u_channel_1 dwp_channel + FIXED ( 160000 100000 ) N ;
    - u_channel_2 dwp_channel + FIXED ( 280000 100000 ) N ;
    - u_channel_3 dwp_channel + FIXED ( 390000 100000 ) N ;
    - u_channel_4 dwp_channel + FIXED ( 50000 250000 ) FS ;
    - u_channel_5 dwp_channel + FIXED ( 160000 250000 ) N ;
    - u_channel_6 dwp_channel + FIXED ( 270000 250000 ) FS ;
    - u_channel_7 dwp_channel + FIXED ( 380000 250000 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 220000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 170000 220000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 180000 220000 ) N ;
    - flop_d SDFHx1_ASAP7_75t_R + PLACED ( 190000 220000 ) N ;
    - lockup_b DLLx1_ASAP7_75t_R + PLACED ( 175000 205000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 100 )
        + PLACED ( 100000 600000 ) S ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 1000000 225000 ) W ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 -12 ) ( 100 12 )
        + PLACED ( 0 225000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 1000000 50000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 1000000 226000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 1000000 227000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 1000000 228000 ) W ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_d CLK ) ( lockup_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( u_channel_0 scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_channel_0 scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_b SI ) ;
    - chain_b ( flop_b QN ) ( flop_c SI ) ;
    - chain_c ( flop_c QN ) ( lockup_b D ) ;
    - chain_d ( lockup_b Q ) ( u_channel_1 scan_in[0] )
      + ROUTED M8 ( 175000 205000 ) ( 175000 200000 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
