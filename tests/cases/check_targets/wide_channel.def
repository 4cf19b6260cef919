VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqe_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320236 390396 ) ;
COMPONENTS 6 ;
    - u_bank0 wqe_bank + FIXED ( 20000 201000 ) N ;
    - u_bank1 wqe_bank + FIXED ( 223126 201000 ) FN ;
    - u_bank2 wqe_bank + FIXED ( 20000 6480 ) FS ;
    - u_bank3 wqe_bank + FIXED ( 223126 6480 ) S ;
    - u_fetch wqe_fetch + FIXED ( 128938 48336 ) N ;
    - u_east.req_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 316000 196560 ) N ;
END COMPONENTS
END DESIGN
