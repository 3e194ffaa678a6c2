VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sni_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 249210 ) ;
COMPONENTS 5 ;
    - enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 120000 ) N ;
    - enable_inverter_0 INVx2_ASAP7_75t_L + PLACED ( 120000 120000 ) N ;
    - enable_inverter_1 INVx2_ASAP7_75t_L + PLACED ( 120000 30000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 130000 30000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 131350 30000 ) N ;
END COMPONENTS
PINS 24 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 130000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 131350 0 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 70000 0 ) N ;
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
NETS 18 ;
    - scan_en ( PIN scan_en ) ( enable_buffer A )
      + ROUTED M5 ( 20000 0 ) ( * 120000 ) ;
    - enable_buffer_y ( enable_buffer Y ) ( enable_inverter_0 A )
      + ROUTED M4 ( 20000 120000 ) ( 120000 * ) ;
    - enable_inverter_0_y ( enable_inverter_0 Y ) ( enable_inverter_1 A )
      + ROUTED M5 ( 120000 120000 ) ( * 30000 ) ;
    - enable_inverter_1_y ( enable_inverter_1 Y ) ( chain_flop_0 SE ) ( chain_flop_1 SE )
      + ROUTED M4 ( 120000 30000 ) ( 131350 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI )
      + ROUTED M5 ( 130000 0 ) ( * 30000 ) ;
    - chain_flop_0_qn ( chain_flop_0 QN ) ( chain_flop_1 SI )
      + ROUTED M2 ( 130000 30000 ) ( 131350 * ) ;
    - scan_out[0] ( chain_flop_1 QN ) ( PIN scan_out[0] )
      + ROUTED M5 ( 131350 30000 ) ( * 0 ) ;
    - disp_valid ( PIN disp_valid ) ( chain_flop_0 D ) ( chain_flop_1 D )
      + ROUTED M5 ( 70000 0 ) ( * 30000 )
      NEW M4 ( 70000 30000 ) ( 131350 * ) ;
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
