VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 249210 ) ;
COMPONENTS 4 ;
    - enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 30000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 30000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 41350 30000 ) N ;
    - result_gate NAND2xp5_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 70000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 249210 ) S ;
END PINS
NETS 5 ;
    - scan_en ( PIN scan_en ) ( enable_buffer A )
      + ROUTED M5 ( 20000 0 ) ( * 30000 ) ;
    - enable_buffer_y ( enable_buffer Y ) ( chain_flop_0 SE ) ( chain_flop_1 SE ) ( result_gate B )
      + ROUTED M4 ( 20000 30000 ) ( 60000 * ) ;
    - chain_flop_0_qn ( chain_flop_0 QN ) ( chain_flop_1 SI )
      + ROUTED M2 ( 40000 30000 ) ( 41350 * ) ;
    - disp_valid ( PIN disp_valid ) ( chain_flop_0 D ) ( chain_flop_1 D ) ( result_gate A )
      + ROUTED M5 ( 70000 0 ) ( * 20000 )
      NEW M4 ( 40000 20000 ) ( 70000 * ) ;
    - res_valid ( result_gate Y ) ( PIN res_valid )
      + ROUTED M5 ( 60000 30000 ) ( * 249210 ) ;
END NETS
END DESIGN
