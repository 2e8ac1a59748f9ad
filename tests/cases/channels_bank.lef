VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sq_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 89.37 BY 89.37 ;
END sq_bank

END LIBRARY
