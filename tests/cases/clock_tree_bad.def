VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfec_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1620 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1890 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 25920 1080 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4104 1350 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 6048 1350 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 7992 1350 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 9936 1350 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 13824 1350 ) N ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 15768 1350 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 17712 1350 ) N ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 19656 1350 ) N ;
    - buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 21600 1350 ) N ;
    - buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 23544 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + FIXED ( 1000 0 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( buffer_0 A ) + USE SIGNAL ;
    - chain_0 ( buffer_0 Y ) ( buffer_1 A ) + USE SIGNAL ;
    - chain_1 ( buffer_1 Y ) ( buffer_2 A ) + USE SIGNAL ;
    - chain_2 ( buffer_2 Y ) ( buffer_3 A ) + USE SIGNAL ;
    - chain_3 ( buffer_3 Y ) ( buffer_4 A ) + USE SIGNAL ;
    - chain_4 ( buffer_4 Y ) ( buffer_5 A ) + USE SIGNAL ;
    - chain_5 ( buffer_5 Y ) ( buffer_6 A ) + USE SIGNAL ;
    - chain_6 ( buffer_6 Y ) ( buffer_7 A ) + USE SIGNAL ;
    - chain_7 ( buffer_7 Y ) ( buffer_8 A ) + USE SIGNAL ;
    - chain_8 ( buffer_8 Y ) ( buffer_9 A ) + USE SIGNAL ;
    - chain_9 ( buffer_9 Y ) ( buffer_10 A ) + USE SIGNAL ;
    - chain_10 ( buffer_10 Y ) ( buffer_11 A ) + USE SIGNAL ;
    - chain_11 ( buffer_11 Y ) ( flop_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
