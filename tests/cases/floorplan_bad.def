VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_macro fakeregfile_32x46 + FIXED ( 540 540 ) N ;
    - u_near INVx1_ASAP7_75t_L + PLACED ( 7020 540 ) FS ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 810 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20004 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 20100 40000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 0 ) ( 60 200 ) + FIXED ( 30000 0 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
