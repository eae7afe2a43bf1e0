VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfec_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1620 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1890 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank_a.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 20000 10000 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 19980 1620 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + FIXED ( 30000 0 ) N ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 500 12 ) + FIXED ( 0 50000 ) N ;
    - egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 500 ) + FIXED ( 40000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + FIXED ( 31000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + FIXED ( 32000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( u_bank_a.g_macro\[0\].u_sram.u_macro clk ) + USE SIGNAL ;
    - ing_valid ( PIN ing_valid ) ( flop_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_1 SI ) + USE SIGNAL ;
    - stage_0 ( flop_1 QN ) ( buffer_0 A ) + USE SIGNAL ;
    - egr_valid ( PIN egr_valid ) ( flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
