VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN panaro_sni ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 683000 427000 ) ;
COMPONENTS 1 ;
    - stage_flop SDFHx1_ASAP7_75t_L + PLACED ( 341000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - seg_valid + NET seg_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 341000 0 ) N ;
    - name_valid + NET name_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 341000 427000 ) S ;
END PINS
NETS 2 ;
    - seg_valid ( PIN seg_valid ) ( stage_flop D )
      + ROUTED M5 ( 341000 0 ) ( * 60000 ) ;
    - name_valid ( stage_flop QN ) ( PIN name_valid )
      + ROUTED M5 ( 341000 60000 ) ( * 427000 ) ;
END NETS
END DESIGN
