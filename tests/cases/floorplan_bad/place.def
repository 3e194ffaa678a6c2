VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52272 136080 ) ;
ROW ROW_0 asap7sc7p5t 11448 540 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 11448 810 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0_data0 fakeregfile_128x64 + FIXED ( 540 816 ) FS ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 20500 540 ) N ;
    - u_third SDFHx1_ASAP7_75t_L + PLACED ( 21000 540 ) N ;
    - u_fourth SDFHx1_ASAP7_75t_L + PLACED ( 30000 810 ) FS ;
END COMPONENTS
PINS 5 ;
    - disp_data[0] + NET disp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 136038 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29000 42 ) N ;
    - scan_out[0] + NET chain0_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 42 ) N ;
    - scan_out[1] + NET chain1_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31000 42 ) N ;
END PINS
NETS 6 ;
    - disp_data[0] ( PIN disp_data[0] ) ( u_first D ) + USE SIGNAL
      + ROUTED M7 ( 20000 136038 ) ( 20000 600 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - chain0_a ( u_first QN ) ( u_second SI ) + USE SIGNAL ;
    - chain0_b ( u_second QN ) ( u_third SI ) + USE SIGNAL ;
    - chain0_end ( u_third QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_fourth SI ) + USE SIGNAL ;
    - chain1_end ( u_fourth QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
