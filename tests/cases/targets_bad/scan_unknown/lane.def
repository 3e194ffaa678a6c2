VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 249210 ) ;
COMPONENTS 3 ;
    - repeater SCANBUFx1_ASAP7_75t_L + PLACED ( 30000 40000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 41350 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 30000 0 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 70000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 41350 249210 ) S ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( repeater A )
      + ROUTED M5 ( 30000 0 ) ( * 40000 ) ;
    - repeater_y ( repeater Y ) ( chain_flop_0 SI )
      + ROUTED M4 ( 30000 40000 ) ( 40000 * ) ;
    - chain_flop_0_scan ( chain_flop_0 QN ) ( chain_flop_1 SI ) ;
    - disp_valid ( PIN disp_valid ) ( chain_flop_0 D ) ( chain_flop_1 D )
      + ROUTED M5 ( 70000 0 ) ( * 40000 )
      NEW M4 ( 70000 40000 ) ( 40000 * ) ;
    - res_valid ( chain_flop_1 QN ) ( PIN res_valid )
      + ROUTED M5 ( 41350 40000 ) ( * 249210 ) ;
END NETS
END DESIGN
