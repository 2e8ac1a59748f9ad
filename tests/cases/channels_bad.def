VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tobol_sq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 435780 217890 ) ;
COMPONENTS 8 ;
    - u_bank0 sq_bank + FIXED ( 21168 106110 ) N ;
    - u_bank1 sq_bank + FIXED ( 122256 106110 ) N ;
    - u_bank2 sq_bank + FIXED ( 226644 106110 ) N ;
    - u_bank3 sq_bank + FIXED ( 324432 106110 ) N ;
    - u_bank4 sq_bank + FIXED ( 21168 4860 ) N ;
    - u_bank5 sq_bank + FIXED ( 122256 4860 ) N ;
    - u_bank6 sq_bank + FIXED ( 223344 4860 ) N ;
    - u_bank7 sq_bank + FIXED ( 324432 4860 ) N ;
END COMPONENTS
END DESIGN
