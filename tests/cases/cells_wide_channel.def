VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 29160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1032 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 26730 FS DO 1032 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_port0 odm_port + FIXED ( 12096 8640 ) N ;
- u_port1 odm_port + FIXED ( 42096 8640 ) N ;
END COMPONENTS
END DESIGN
