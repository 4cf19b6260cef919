VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88938 182520 ) ;
COMPONENTS 13 ;
    - u_lookup.compare_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 40000 90180 ) N ;
    - u_lookup.compare_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 40000 90450 ) FS ;
    - u_lookup.compare_2 XOR2xp5_ASAP7_75t_SL + PLACED ( 40000 90720 ) N ;
    - u_lookup.compare_3 XOR2xp5_ASAP7_75t_SL + PLACED ( 40000 90990 ) FS ;
    - u_lookup.hit_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 41000 90180 ) N ;
    - u_lookup.hit_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 41000 90450 ) FS ;
    - u_lookup.way_0 INVx1_ASAP7_75t_L + PLACED ( 42000 90180 ) N ;
    - u_lookup.way_1 INVx1_ASAP7_75t_L + PLACED ( 42000 90450 ) FS ;
    - u_lookup.way_2 INVx1_ASAP7_75t_L + PLACED ( 42000 90720 ) N ;
    - u_lookup.way_3 INVx1_ASAP7_75t_L + PLACED ( 42000 90990 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 43000 90180 ) N ;
    - fill_1 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 90450 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
