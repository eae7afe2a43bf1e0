VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice0 wfec_slice + FIXED ( 0 80000 ) N ;
    - u_slice1 wfec_slice + FIXED ( 120000 80000 ) N ;
    - u_slice2 wfec_slice + FIXED ( 240000 80000 ) N ;
    - u_slice3 wfec_slice + FIXED ( 360000 80000 ) N ;
    - u_ctrl wfec_ctrl + FIXED ( 200000 5000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
