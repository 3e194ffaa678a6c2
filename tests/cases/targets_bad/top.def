VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN panaro_sni ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 80000 ) ;
COMPONENTS 9 ;
    - u_lane0 sni_lane + PLACED ( 0 20000 ) N ;
    - u_lane1 sni_lane + PLACED ( 70000 20000 ) N ;
    - u_lane2 sni_lane + PLACED ( 140000 20000 ) N ;
    - u_lane3 sni_lane + PLACED ( 210000 20000 ) N ;
    - top_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - top_flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - top_flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - top_flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 4050 0 ) N ;
    - top_flop_4 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 18 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane0 scan_in[0] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[1] ( u_lane0 scan_out[0] ) ( PIN scan_out[1] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lane0 scan_in[1] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[2] ( u_lane0 scan_out[1] ) ( PIN scan_out[2] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_lane1 scan_in[0] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[3] ( u_lane1 scan_out[0] ) ( PIN scan_out[3] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_lane1 scan_in[1] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[4] ( u_lane1 scan_out[1] ) ( PIN scan_out[4] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_lane2 scan_in[0] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[5] ( u_lane2 scan_out[0] ) ( PIN scan_out[5] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_lane2 scan_in[1] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[6] ( u_lane2 scan_out[1] ) ( PIN scan_out[6] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_lane3 scan_in[0] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[7] ( u_lane3 scan_out[0] ) ( PIN scan_out[7] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_lane3 scan_in[1] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_out[8] ( u_lane3 scan_out[1] ) ( PIN scan_out[8] )
      + ROUTED M4 ( 0 0 ) ( 1000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( top_flop_0 SI )
      + ROUTED M2 ( 0 0 ) ( 1350 * ) ;
    - top_flop_0_qn ( top_flop_0 QN ) ( top_flop_1 SI )
      + ROUTED M2 ( 0 0 ) ( 1350 * ) ;
    - top_flop_1_qn ( top_flop_1 QN ) ( top_flop_2 SI )
      + ROUTED M2 ( 0 0 ) ( 1350 * ) ;
    - top_flop_2_qn ( top_flop_2 QN ) ( top_flop_3 SI )
      + ROUTED M2 ( 0 0 ) ( 1350 * ) ;
    - top_flop_3_qn ( top_flop_3 QN ) ( top_flop_4 SI )
      + ROUTED M2 ( 0 0 ) ( 1350 * ) ;
    - top_flop_4_qn ( top_flop_4 QN ) ( PIN scan_out[0] )
      + ROUTED M2 ( 0 0 ) ( 1350 * ) ;
END NETS
END DESIGN
