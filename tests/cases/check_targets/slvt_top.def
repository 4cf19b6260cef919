VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqe_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300402 390420 ) ;
COMPONENTS 16 ;
    - u_bank0 wqe_bank + FIXED ( 8172 201024 ) N ;
    - u_bank1 wqe_bank + FIXED ( 203292 201024 ) FN ;
    - u_bank2 wqe_bank + FIXED ( 8172 6480 ) FS ;
    - u_bank3 wqe_bank + FIXED ( 203292 6480 ) S ;
    - u_fetch wqe_fetch + FIXED ( 109116 48336 ) N ;
    - u_east.buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 196830 201960 ) N ;
    - u_east.buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 196830 202230 ) FS ;
    - u_east.buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 196830 202500 ) N ;
    - u_east.buffer_3 BUFx4_ASAP7_75t_L + PLACED ( 196830 202770 ) FS ;
    - u_east.buffer_4 BUFx4_ASAP7_75t_L + PLACED ( 196830 203040 ) N ;
    - u_west.buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 2700 201960 ) N ;
    - u_west.buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 2700 202230 ) FS ;
    - u_west.buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 2700 202500 ) N ;
    - u_west.buffer_3 BUFx4_ASAP7_75t_L + PLACED ( 2700 202770 ) FS ;
    - u_west.buffer_4 BUFx4_ASAP7_75t_L + PLACED ( 2700 203040 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
