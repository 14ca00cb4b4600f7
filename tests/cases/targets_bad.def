VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ram fakeregfile_128x64 + FIXED ( 20000 4000 ) N ;
    - f_core_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - f_core_b SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - f_rx SDFHx1_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
    - b_near BUFx2_ASAP7_75t_R + PLACED ( 19008 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 20004 39952 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 20004 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 10008 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + FIXED ( 0 12024 ) N ;
    - word_valid + NET word_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 10008 0 ) N ;
    - line_valid + NET line_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + FIXED ( 12016 0 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( f_core_a CLK ) ( f_core_b CLK ) + USE CLOCK ;
    - rx_clk ( PIN rx_clk ) ( f_rx CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( f_core_a SI ) + USE SIGNAL ;
    - chain_a ( f_core_a QN ) ( f_core_b SI ) + USE SIGNAL ;
    - chain_b ( f_core_b QN ) ( f_rx SI ) + USE SIGNAL ;
    - scan_out[0] ( f_rx QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - line_valid ( PIN line_valid ) ( b_near A ) + USE SIGNAL ;
    - word_valid ( b_near Y ) ( PIN word_valid ) + USE SIGNAL ;
END NETS
END DESIGN
