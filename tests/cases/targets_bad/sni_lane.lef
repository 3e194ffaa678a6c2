VERSION 5.8 ;
MACRO sni_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 40 ;
END sni_lane
END LIBRARY
