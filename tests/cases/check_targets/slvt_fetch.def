VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqe_fetch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82188 293220 ) ;
COMPONENTS 12 ;
    - u_issue.pick_0 AO22x1_ASAP7_75t_L + PLACED ( 40000 140130 ) N ;
    - u_issue.pick_1 AO22x1_ASAP7_75t_L + PLACED ( 40000 140400 ) FS ;
    - u_issue.pick_2 AO22x1_ASAP7_75t_L + PLACED ( 40000 140670 ) N ;
    - u_issue.pick_3 AO22x1_ASAP7_75t_L + PLACED ( 40000 140940 ) FS ;
    - u_issue.pick_4 AO22x1_ASAP7_75t_L + PLACED ( 40000 141210 ) N ;
    - u_issue.pick_5 AO22x1_ASAP7_75t_L + PLACED ( 41000 140130 ) N ;
    - u_issue.pick_6 AO22x1_ASAP7_75t_L + PLACED ( 41000 140400 ) FS ;
    - u_issue.pick_7 AO22x1_ASAP7_75t_L + PLACED ( 41000 140670 ) N ;
    - u_issue.pick_8 AO22x1_ASAP7_75t_L + PLACED ( 41000 140940 ) FS ;
    - u_issue.pick_9 AO22x1_ASAP7_75t_L + PLACED ( 41000 141210 ) N ;
    - fill_0 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 140130 ) N ;
    - fill_1 DECAPx10_ASAP7_75t_SL + PLACED ( 43000 140400 ) FS ;
END COMPONENTS
END DESIGN
