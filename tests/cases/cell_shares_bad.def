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
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - hold_0 HB4xp67_ASAP7_75t_R + PLACED ( 8100 1620 ) FS ;
    - hold_1 HB4xp67_ASAP7_75t_R + PLACED ( 9180 1620 ) FS ;
    - hold_2 HB4xp67_ASAP7_75t_R + PLACED ( 10260 1620 ) FS ;
    - hold_3 HB4xp67_ASAP7_75t_R + PLACED ( 11340 1620 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
