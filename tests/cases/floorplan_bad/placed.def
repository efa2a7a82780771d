VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_rob fakeregfile_32x46 + FIXED ( 2000 20000 ) W ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 16000 1350 ) FS ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 1350 ) FS ;
    - near_rob INVx1_ASAP7_75t_R + PLACED ( 1080 19170 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 21000 1080 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 22000 1080 ) N ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 23000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 15000 29900 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 100 )
        + PLACED ( 16000 29900 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + PLACED ( 100 15000 ) E ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - chain_b ( flop_b QN ) ( near_rob A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c QN ) ;
END NETS
END DESIGN
