VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1852 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 37 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - spare_core_00_inv0 INVx1_ASAP7_75t_L + FIXED ( 4050 1080 ) N ;
    - spare_core_00_inv1 INVx1_ASAP7_75t_L + FIXED ( 4320 1080 ) N ;
    - spare_core_00_nand NAND2x1_ASAP7_75t_L + FIXED ( 4590 1080 ) N ;
    - spare_core_00_nor NOR2x1_ASAP7_75t_L + FIXED ( 5022 1080 ) N ;
    - spare_core_00_aoi AOI21x1_ASAP7_75t_L + FIXED ( 5400 1080 ) N ;
    - spare_core_00_oai OAI21x1_ASAP7_75t_L + FIXED ( 5886 1080 ) N ;
    - spare_core_00_xor XOR2x1_ASAP7_75t_L + FIXED ( 6372 1080 ) N ;
    - spare_core_00_buf BUFx4_ASAP7_75t_L + FIXED ( 7074 1080 ) N ;
    - spare_core_00_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 4050 1620 ) N ;
    - spare_core_00_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 5454 1620 ) N ;
    - spare_core_00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 6912 1620 ) N ;
    - spare_core_00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 7182 1620 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 5616 2160 ) N ;
    - u_chain_buf BUFx2_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - u_clk_buf BUFx4_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - spare_pin_in0 SDFHx1_ASAP7_75t_L + FIXED ( 7020 3780 ) N ;
    - spare_pin_out0 SDFHx1_ASAP7_75t_L + FIXED ( 8532 3780 ) N ;
    - spare_pin_tielo TIELOx1_ASAP7_75t_L + FIXED ( 9990 3780 ) N ;
    - spare_pin_tieout0 TIELOx1_ASAP7_75t_L + FIXED ( 9396 3780 ) N ;
    - spare_pin_out1 SDFHx1_ASAP7_75t_L + FIXED ( 11016 3780 ) N ;
    - spare_core_01_inv0 INVx1_ASAP7_75t_L + FIXED ( 18036 1080 ) N ;
    - spare_core_01_inv1 INVx1_ASAP7_75t_L + FIXED ( 18306 1080 ) N ;
    - spare_core_01_nand NAND2x1_ASAP7_75t_L + FIXED ( 18576 1080 ) N ;
    - spare_core_01_aoi AOI21x1_ASAP7_75t_L + FIXED ( 18954 1080 ) N ;
    - spare_core_01_oai OAI21x1_ASAP7_75t_L + FIXED ( 19440 1080 ) N ;
    - spare_core_01_xor XOR2x1_ASAP7_75t_L + FIXED ( 19926 1080 ) N ;
    - spare_core_01_buf BUFx4_ASAP7_75t_L + FIXED ( 20628 1080 ) N ;
    - spare_core_01_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 18036 1620 ) N ;
    - spare_core_01_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 19440 1620 ) N ;
    - spare_core_01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 20898 1620 ) N ;
    - spare_core_01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 21114 1620 ) N ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 18036 2160 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 18630 2160 ) N ;
    - u_far NAND2x1_ASAP7_75t_R + PLACED ( 60102 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 60480 1080 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 2295 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 1755 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 2835 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 3375 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 1215 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + FIXED ( 100008 1215 ) N ;
    - spare_in[0] + NET spare_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 7668 4272 ) N ;
    - spare_out[0] + NET spare_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 9180 4272 ) N ;
    - spare_out[1] + NET spare_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 11664 4272 ) N ;
END PINS
NETS 25 ;
    - core_clk ( PIN core_clk ) ( u_clk_buf A ) + USE CLOCK ;
    - clk_leaf ( u_clk_buf Y ) ( u_flop_a CLK ) ( u_flop_b CLK ) ( spare_core_00_flop0 CLK )
      ( spare_core_00_flop1 CLK ) ( spare_core_01_flop0 CLK ) ( spare_core_01_flop1 CLK )
      ( spare_pin_in0 CLK ) ( spare_pin_out0 CLK ) ( spare_pin_out1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_flop_a SE ) ( u_flop_b SE ) ( spare_core_00_flop0 SE )
      ( spare_core_00_flop1 SE ) ( spare_core_01_flop0 SE ) ( spare_core_01_flop1 SE )
      ( spare_pin_in0 SE ) ( spare_pin_out0 SE ) ( spare_pin_out1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) + USE SIGNAL ;
    - chain_0 ( u_flop_a QN ) ( u_chain_buf A ) + USE SIGNAL ;
    - chain_1 ( u_chain_buf Y ) ( spare_core_00_flop0 SI ) + USE SIGNAL ;
    - chain_2 ( spare_core_00_flop0 QN ) ( spare_core_00_flop1 SI ) + USE SIGNAL ;
    - chain_3 ( spare_core_00_flop1 QN ) ( spare_pin_in0 SI ) + USE SIGNAL ;
    - chain_4 ( spare_pin_in0 QN ) ( spare_pin_out0 SI ) + USE SIGNAL ;
    - chain_6 ( spare_pin_out0 QN ) ( spare_pin_out1 SI ) + USE SIGNAL ;
    - spare_out[1] ( spare_pin_out1 QN ) ( PIN spare_out[1] ) ( spare_core_01_flop0 SI ) + USE SIGNAL ;
    - spare_out[0] ( spare_pin_tieout0 L ) ( PIN spare_out[0] ) + USE TIEOFF ;
    - chain_5 ( spare_core_01_flop0 QN ) ( u_flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( u_flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_and A ) ( u_and B ) + USE SIGNAL ;
    - n_and ( u_and Y ) ( u_flop_a D ) ( u_or B ) ( spare_core_01_nand B ) + USE SIGNAL ;
    - n_spare ( spare_core_01_inv0 Y ) ( u_or A ) + USE SIGNAL ;
    - n_or ( u_or Y ) ( u_flop_b D ) ( u_far A ) ( u_far B ) + USE SIGNAL ;
    - data_out ( u_far Y ) ( PIN data_out ) + USE SIGNAL ;
    - spare_in[0] ( PIN spare_in[0] ) ( spare_pin_in0 D ) + USE SIGNAL ;
    - spare_pin_low ( spare_pin_tielo L ) ( spare_pin_out0 D ) ( spare_pin_out1 D ) + USE TIEOFF ;
    - spare_core_00_high ( spare_core_00_tiehi H ) ( spare_core_00_nand A )
      ( spare_core_00_nand B ) ( spare_core_00_oai A1 ) ( spare_core_00_oai A2 )
      ( spare_core_00_oai B ) + USE TIEOFF ;
    - spare_core_00_low ( spare_core_00_tielo L ) ( spare_core_00_inv0 A )
      ( spare_core_00_inv1 A ) ( spare_core_00_nor A ) ( spare_core_00_nor B )
      ( spare_core_00_aoi A1 ) ( spare_core_00_aoi A2 ) ( spare_core_00_aoi B )
      ( spare_core_00_xor A ) ( spare_core_00_xor B ) ( spare_core_00_buf A )
      ( spare_core_00_flop0 D ) ( spare_core_00_flop1 D ) + USE TIEOFF ;
    - spare_core_01_high ( spare_core_01_tiehi H ) ( spare_core_01_nand A )
      ( spare_core_01_oai A1 ) ( spare_core_01_oai A2 ) ( spare_core_01_oai B ) + USE TIEOFF ;
    - spare_core_01_low ( spare_core_01_tielo L ) ( spare_core_01_inv0 A )
      ( spare_core_01_inv1 A ) ( spare_core_01_aoi A1 ) ( spare_core_01_aoi A2 )
      ( spare_core_01_aoi B ) ( spare_core_01_xor A ) ( spare_core_01_xor B )
      ( spare_core_01_buf A ) ( spare_core_01_flop0 D ) ( spare_core_01_flop1 D )
      ( spare_core_01_flop1 SI ) + USE TIEOFF ;
END NETS
END DESIGN
