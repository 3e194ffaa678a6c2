VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 249210 ) ;
COMPONENTS 7 ;
    - repeater_0 BUFx2_ASAP7_75t_L + PLACED ( 30000 150000 ) N ;
    - repeater_1 INVx1_ASAP7_75t_L + PLACED ( 130000 150000 ) N ;
    - repeater_2 INVx1_ASAP7_75t_L + PLACED ( 130000 50000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 50000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 141350 50000 ) N ;
    - result_gate NAND2xp5_ASAP7_75t_L + PLACED ( 100000 200000 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 60000 3000 ) N ;
END COMPONENTS
PINS 24 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 60000 0 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 70000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 100000 249210 ) S ;
    - disp_data[0] + NET disp_data[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 80000 0 ) N ;
    - res_data[0] + NET disp_data[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 80000 249210 ) S ;
    - disp_data[1] + NET disp_data[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 81000 0 ) N ;
    - res_data[1] + NET disp_data[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 81000 249210 ) S ;
    - disp_data[2] + NET disp_data[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 82000 0 ) N ;
    - res_data[2] + NET disp_data[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 82000 249210 ) S ;
    - disp_data[3] + NET disp_data[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 83000 0 ) N ;
    - res_data[3] + NET disp_data[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 83000 249210 ) S ;
    - disp_data[4] + NET disp_data[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 84000 0 ) N ;
    - res_data[4] + NET disp_data[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 84000 249210 ) S ;
    - disp_data[5] + NET disp_data[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 85000 0 ) N ;
    - res_data[5] + NET disp_data[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 85000 249210 ) S ;
    - disp_data[6] + NET disp_data[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 86000 0 ) N ;
    - res_data[6] + NET disp_data[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 86000 249210 ) S ;
    - disp_data[7] + NET disp_data[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 87000 0 ) N ;
    - res_data[7] + NET disp_data[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 87000 249210 ) S ;
    - disp_data[8] + NET disp_data[8] + DIRECTION INPUT + USE SIGNAL + PLACED ( 88000 0 ) N ;
    - res_data[8] + NET disp_data[8] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 88000 249210 ) S ;
    - disp_data[9] + NET disp_data[9] + DIRECTION INPUT + USE SIGNAL + PLACED ( 89000 0 ) N ;
    - res_data[9] + NET disp_data[9] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 89000 249210 ) S ;
END PINS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( repeater_0 A )
      + ROUTED M5 ( 30000 0 ) ( * 150000 ) ;
    - repeater_0_y ( repeater_0 Y ) ( repeater_1 A )
      + ROUTED M4 ( 30000 150000 ) ( 130000 * ) ;
    - repeater_1_y ( repeater_1 Y ) ( repeater_2 A )
      + ROUTED M5 ( 130000 150000 ) ( * 50000 ) ;
    - repeater_2_y ( repeater_2 Y ) ( chain_flop_0 SI )
      + ROUTED M4 ( 130000 50000 ) ( 140000 * ) ;
    - chain_flop_0_qn ( chain_flop_0 QN ) ( chain_flop_1 SI ) ( result_gate A )
      + ROUTED M2 ( 140000 50000 ) ( 141350 * )
      NEW M5 ( 140000 50000 ) ( * 200000 )
      NEW M4 ( 140000 200000 ) ( 100000 * ) ;
    - chain_flop_1_scan ( chain_flop_1 QN ) ( scan_out_buffer A )
      + ROUTED M4 ( 141350 50000 ) ( 60000 * )
      NEW M5 ( 60000 50000 ) ( * 3000 ) ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] )
      + ROUTED M5 ( 60000 3000 ) ( * 0 ) ;
    - disp_valid ( PIN disp_valid ) ( chain_flop_0 D ) ( chain_flop_1 D ) ( result_gate B )
      + ROUTED M5 ( 70000 0 ) ( * 50000 )
      NEW M4 ( 70000 50000 ) ( 140000 * ) ;
    - res_valid ( result_gate Y ) ( PIN res_valid )
      + ROUTED M5 ( 100000 200000 ) ( * 249210 ) ;
    - disp_data[0] ( PIN disp_data[0] ) ( PIN res_data[0] )
      + ROUTED M5 ( 80000 0 ) ( * 249210 ) ;
    - disp_data[1] ( PIN disp_data[1] ) ( PIN res_data[1] )
      + ROUTED M5 ( 81000 0 ) ( * 249210 ) ;
    - disp_data[2] ( PIN disp_data[2] ) ( PIN res_data[2] )
      + ROUTED M5 ( 82000 0 ) ( * 249210 ) ;
    - disp_data[3] ( PIN disp_data[3] ) ( PIN res_data[3] )
      + ROUTED M5 ( 83000 0 ) ( * 249210 ) ;
    - disp_data[4] ( PIN disp_data[4] ) ( PIN res_data[4] )
      + ROUTED M5 ( 84000 0 ) ( * 249210 ) ;
    - disp_data[5] ( PIN disp_data[5] ) ( PIN res_data[5] )
      + ROUTED M5 ( 85000 0 ) ( * 249210 ) ;
    - disp_data[6] ( PIN disp_data[6] ) ( PIN res_data[6] )
      + ROUTED M5 ( 86000 0 ) ( * 249210 ) ;
    - disp_data[7] ( PIN disp_data[7] ) ( PIN res_data[7] )
      + ROUTED M5 ( 87000 0 ) ( * 249210 ) ;
    - disp_data[8] ( PIN disp_data[8] ) ( PIN res_data[8] )
      + ROUTED M5 ( 88000 0 ) ( * 249210 ) ;
    - disp_data[9] ( PIN disp_data[9] ) ( PIN res_data[9] )
      + ROUTED M5 ( 89000 0 ) ( * 249210 ) ;
END NETS
END DESIGN
