VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN panaro_sni ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 683000 427000 ) ;
COMPONENTS 5 ;
    - u_lane0 sni_lane + PLACED ( 555000 113400 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 450000 20000 ) N ;
    - scan_out_gate AND2x2_ASAP7_75t_L + PLACED ( 600000 100000 ) N ;
    - access_gate ICGx2_ASAP7_75t_L + PLACED ( 200000 60000 ) N ;
    - stage_flop SDFHx1_ASAP7_75t_L + PLACED ( 341000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 450000 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 610000 0 ) N ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 341000 0 ) N ;
    - name_valid + NET name_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 341000 427000 ) S ;
END PINS
NETS 6 ;
    - scan_en ( PIN scan_en ) ( enable_buffer A )
      + ROUTED M5 ( 450000 0 ) ( * 20000 ) ;
    - enable_buffer_y ( enable_buffer Y ) ( u_lane0 scan_en ) ( scan_out_gate B ) ( access_gate SE ) ( stage_flop SE )
      + ROUTED M4 ( 200000 20000 ) ( 600000 * )
      NEW M5 ( 598000 20000 ) ( * 113400 )
      NEW M5 ( 600000 20000 ) ( * 100000 )
      NEW M5 ( 200000 20000 ) ( * 60000 )
      NEW M5 ( 341000 20000 ) ( * 60000 ) ;
    - lane_scan_out ( u_lane0 scan_out[0] ) ( scan_out_gate A )
      + ROUTED M5 ( 600000 113400 ) ( * 100000 ) ;
    - scan_out[20] ( scan_out_gate Y ) ( PIN scan_out[20] )
      + ROUTED M4 ( 600000 100000 ) ( 610000 * )
      NEW M5 ( 610000 100000 ) ( * 0 ) ;
    - seg_valid ( PIN seg_valid ) ( stage_flop D )
      + ROUTED M5 ( 341000 0 ) ( * 60000 ) ;
    - name_valid ( stage_flop QN ) ( PIN name_valid )
      + ROUTED M5 ( 341000 60000 ) ( * 427000 ) ;
END NETS
END DESIGN
