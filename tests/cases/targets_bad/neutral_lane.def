VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 249210 ) ;
COMPONENTS 1 ;
    - result_flop SDFHx1_ASAP7_75t_L + PLACED ( 70000 120000 ) N ;
END COMPONENTS
PINS 2 ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 70000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 70000 249210 ) S ;
END PINS
NETS 2 ;
    - disp_valid ( PIN disp_valid ) ( result_flop D )
      + ROUTED M5 ( 70000 0 ) ( * 120000 ) ;
    - res_valid ( result_flop QN ) ( PIN res_valid )
      + ROUTED M5 ( 70000 120000 ) ( * 249210 ) ;
END NETS
END DESIGN
