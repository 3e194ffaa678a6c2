VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN panaro_sni ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 683000 427000 ) ;
COMPONENTS 6 ;
    - u_lane0 sni_lane + PLACED ( 555000 113400 ) N ;
    - scan_out_gate AND2x2_ASAP7_75t_L + PLACED ( 300000 200000 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 337000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - hold_buffer HB1xp67_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 337000 ) E ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 341000 0 ) N ;
    - name_valid + NET name_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 341000 427000 ) S ;
END PINS
NETS 7 ;
    - lane_scan_out ( u_lane0 scan_out[0] ) ( scan_out_gate A )
      + ROUTED M4 ( 600000 113400 ) ( 300000 * )
      NEW M5 ( 300000 113400 ) ( * 200000 ) ;
    - scan_out_gate_y ( scan_out_gate Y ) ( scan_out_buffer A )
      + ROUTED M4 ( 300000 200000 ) ( 1000 * )
      NEW M5 ( 1000 200000 ) ( * 337000 ) ;
    - scan_out[20] ( scan_out_buffer Y ) ( PIN scan_out[20] )
      + ROUTED M4 ( 1000 337000 ) ( 0 * ) ;
    - chain_flop_0_scan ( chain_flop_0 QN ) ( hold_buffer A )
      + ROUTED M2 ( 10000 20000 ) ( 60000 * ) ;
    - hold_buffer_y ( hold_buffer Y ) ( chain_flop_1 SI )
      + ROUTED M2 ( 60000 20000 ) ( 62000 * ) ;
    - seg_valid ( PIN seg_valid ) ( chain_flop_0 D ) ( chain_flop_1 D )
      + ROUTED M5 ( 341000 0 ) ( * 20000 )
      NEW M4 ( 341000 20000 ) ( 10000 * ) ;
    - name_valid ( chain_flop_1 QN ) ( PIN name_valid )
      + ROUTED M5 ( 62000 20000 ) ( * 427000 )
      NEW M4 ( 62000 427000 ) ( 341000 * ) ;
END NETS
END DESIGN
