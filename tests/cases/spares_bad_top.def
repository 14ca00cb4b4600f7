VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 13000 ) ;
ROW ROW_0 asap7sc7p5t 0 10800 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 11070 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 11340 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 11610 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 11880 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 12150 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 12420 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 12690 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_port0 odm_port + FIXED ( 0 0 ) N ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - spare_pin_tiein_u_port0_0 TIELOx1_ASAP7_75t_R + FIXED ( 918 10800 ) N ;
    - spare_pin_tiein_u_port0_1 TIELOx1_ASAP7_75t_R + FIXED ( 41040 10800 ) N ;
    - spare_pin_tiein_u_port0_2 TIELOx1_ASAP7_75t_R + FIXED ( 1188 10800 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_pin_tiein_u_port0_0_low ( spare_pin_tiein_u_port0_0 L ) ( u_port0 spare_in[0] ) + USE TIEOFF ;
    - spare_pin_tiein_u_port0_1_low ( spare_pin_tiein_u_port0_1 L ) ( u_port0 spare_in[1] ) + USE TIEOFF ;
    - spare_pin_tiein_u_port0_2_low ( spare_pin_tiein_u_port0_2 L ) ( u_port0 spare_in[2] ) ( u_port0 spare_in[3] ) + USE TIEOFF ;
END NETS
END DESIGN
