VERSION 5.8 ;
MACRO sni_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 40 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END core_clk
  PIN disp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END disp_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END res_valid
  PIN res_grant
    DIRECTION INPUT ;
    USE SIGNAL ;
  END res_grant
  PIN slot_free
    DIRECTION INPUT ;
    USE SIGNAL ;
  END slot_free
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END sni_lane
END LIBRARY
