VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 249210 ) ;
COMPONENTS 8 ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - hold_buffer_0 HB1xp67_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 20000 ) N ;
    - lockup_latch DLLx1_ASAP7_75t_L + PLACED ( 92000 20000 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 93000 20000 ) N ;
    - hold_buffer_1 HB1xp67_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
    - chain_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 101000 20000 ) N ;
    - result_gate NAND2xp5_ASAP7_75t_L + PLACED ( 133000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 70000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 133000 249210 ) S ;
END PINS
NETS 8 ;
    - chain_flop_0_scan ( chain_flop_0 QN ) ( hold_buffer_0 A )
      + ROUTED M2 ( 10000 20000 ) ( 60000 * ) ;
    - hold_buffer_0_y ( hold_buffer_0 Y ) ( chain_flop_1 SI )
      + ROUTED M2 ( 60000 20000 ) ( 62000 * ) ;
    - chain_flop_1_scan ( chain_flop_1 QN ) ( lockup_latch D )
      + ROUTED M2 ( 62000 20000 ) ( 92000 * ) ;
    - lockup_latch_q ( lockup_latch Q ) ( chain_flop_2 SI )
      + ROUTED M2 ( 92000 20000 ) ( 93000 * ) ;
    - chain_flop_2_qn ( chain_flop_2 QN ) ( hold_buffer_1 A ) ( result_gate A )
      + ROUTED M2 ( 93000 20000 ) ( 133000 * ) ;
    - hold_buffer_1_y ( hold_buffer_1 Y ) ( chain_flop_3 SI )
      + ROUTED M2 ( 100000 20000 ) ( 101000 * ) ;
    - disp_valid ( PIN disp_valid ) ( chain_flop_0 D ) ( chain_flop_1 D ) ( chain_flop_2 D ) ( chain_flop_3 D ) ( result_gate B )
      + ROUTED M5 ( 70000 0 ) ( * 10000 )
      NEW M4 ( 10000 10000 ) ( 133000 * ) ;
    - res_valid ( result_gate Y ) ( PIN res_valid )
      + ROUTED M5 ( 133000 20000 ) ( * 249210 ) ;
END NETS
END DESIGN
