VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1080 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 270 270 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 270 540 ) FS ;
- inv_0 INVx1_ASAP7_75t_SL + PLACED ( 432 270 ) N ;
- inv_1 INVx1_ASAP7_75t_SL + PLACED ( 648 270 ) N ;
- nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 864 270 ) N ;
- buf_0 BUFx2_ASAP7_75t_R + PLACED ( 432 540 ) FS ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 756 540 ) FS ;
- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 1836 540 ) FS ;
END COMPONENTS
END DESIGN
