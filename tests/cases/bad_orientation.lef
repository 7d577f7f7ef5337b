VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lcr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 103.032 BY 250.02 ;
  SYMMETRY X Y ;
END lcr_slice

END LIBRARY
