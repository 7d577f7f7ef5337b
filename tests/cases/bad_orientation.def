VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256068 532170 ) ;

COMPONENTS 4 ;
- u_slice_nw lcr_slice + FIXED ( 5022 268032 ) N ;
- u_slice_sw lcr_slice + FIXED ( 5022 10112 ) N ;
- u_slice_ne lcr_slice + FIXED ( 148014 268032 ) FN ;
- u_slice_se lcr_slice + FIXED ( 148014 10112 ) S ;
END COMPONENTS

END DESIGN
