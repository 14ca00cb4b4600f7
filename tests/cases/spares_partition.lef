VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO odm_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 10 ;
  PIN spare_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.008 9.916 1.032 10 ;
    END
  END spare_in[0]
  PIN spare_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.104 9.916 1.128 10 ;
    END
  END spare_in[1]
  PIN spare_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.2 9.916 1.224 10 ;
    END
  END spare_in[2]
  PIN spare_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.296 9.916 1.32 10 ;
    END
  END spare_in[3]
  PIN spare_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.008 9.916 28.032 10 ;
    END
  END spare_out[0]
END odm_port

END LIBRARY
