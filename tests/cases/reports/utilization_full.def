VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_full ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;
ROW ROW_0 asap7sc7p5t 270 270 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 270 270 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 378 540 ) N ;
END COMPONENTS
END DESIGN
