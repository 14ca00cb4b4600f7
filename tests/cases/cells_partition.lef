VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO odm_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 15 BY 15 ;
END odm_port

END LIBRARY
