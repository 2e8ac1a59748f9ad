VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - u_fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2700 810 ) FS ;
END COMPONENTS
END DESIGN
