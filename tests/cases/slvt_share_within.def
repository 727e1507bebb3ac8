VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_within ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 7 ;
    - u1 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 324 0 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - u4 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u5 fakeregfile_64x64 + FIXED ( 0 540 ) N ;
    - fill1 FILLER_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - fill2 FILLER_ASAP7_75t_SL + PLACED ( 1134 0 ) N ;
END COMPONENTS
END DESIGN
