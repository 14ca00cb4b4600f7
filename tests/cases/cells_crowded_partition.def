VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_crowded_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 270 270 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 378 270 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1458 270 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 270 540 ) FS ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 540 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 810 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 2430 540 ) FS ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 270 1080 ) FS ;
- fill_2 FILLER_ASAP7_75t_R + PLACED ( 378 1080 ) FS ;
END COMPONENTS
END DESIGN
