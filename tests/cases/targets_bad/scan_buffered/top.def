VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN panaro_sni ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 683000 427000 ) ;
COMPONENTS 4 ;
    - u_lane0 sni_lane + PLACED ( 555000 113400 ) N ;
    - scan_in_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 250000 ) N ;
    - scan_in_gate AND2x2_ASAP7_75t_L + PLACED ( 300000 200000 ) N ;
    - stage_flop SDFHx1_ASAP7_75t_L + PLACED ( 341000 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 250000 ) E ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 341000 0 ) N ;
    - name_valid + NET name_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 341000 427000 ) S ;
END PINS
NETS 5 ;
    - scan_in[20] ( PIN scan_in[20] ) ( scan_in_buffer A )
      + ROUTED M4 ( 0 250000 ) ( 1000 * ) ;
    - scan_in_buffer_y ( scan_in_buffer Y ) ( scan_in_gate A )
      + ROUTED M4 ( 1000 250000 ) ( 300000 * )
      NEW M5 ( 300000 250000 ) ( * 200000 ) ;
    - lane_scan_in ( scan_in_gate Y ) ( u_lane0 scan_in[0] )
      + ROUTED M4 ( 300000 200000 ) ( 598000 * )
      NEW M5 ( 598000 200000 ) ( * 113400 ) ;
    - seg_valid ( PIN seg_valid ) ( stage_flop D )
      + ROUTED M5 ( 341000 0 ) ( * 60000 ) ;
    - name_valid ( stage_flop QN ) ( PIN name_valid )
      + ROUTED M5 ( 341000 60000 ) ( * 427000 ) ;
END NETS
END DESIGN
