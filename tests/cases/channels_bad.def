VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 260000 ) ;
COMPONENTS 4 ;
    - u_slice0 wfec_slice + FIXED ( 1080 140000 ) N ;
    - u_slice1 wfec_slice + FIXED ( 131080 140000 ) N ;
    - u_ctrl wfec_ctrl + FIXED ( 90000 79240 ) N ;
    - u_stray NAND2xp5_ASAP7_75t_R + PLACED ( 140000 132160 ) N ;
END COMPONENTS
END DESIGN
