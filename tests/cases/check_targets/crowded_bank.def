VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 12420 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - u_ram fakeram7_64x28 + FIXED ( 2160 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 8370 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 8640 ) N ;
    - state_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2376 8370 ) FS ;
    - state_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 8370 ) FS ;
    - state_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4644 8370 ) FS ;
    - state_reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 5778 8370 ) FS ;
    - state_reg_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 6912 8370 ) FS ;
    - state_reg_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2376 8640 ) N ;
    - state_reg_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 8640 ) N ;
    - state_reg_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 4644 8640 ) N ;
    - state_reg_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 5778 8640 ) N ;
    - state_reg_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 6912 8640 ) N ;
    - fill_0 DECAPx10_ASAP7_75t_L + PLACED ( 2160 8910 ) FS ;
    - fill_1 DECAPx10_ASAP7_75t_L + PLACED ( 3348 8910 ) FS ;
    - fill_2 DECAPx10_ASAP7_75t_L + PLACED ( 4536 8910 ) FS ;
    - fill_3 DECAPx10_ASAP7_75t_L + PLACED ( 5724 8910 ) FS ;
    - fill_4 DECAPx10_ASAP7_75t_L + PLACED ( 2160 9180 ) N ;
    - fill_5 DECAPx10_ASAP7_75t_L + PLACED ( 3348 9180 ) N ;
    - fill_6 DECAPx10_ASAP7_75t_L + PLACED ( 4536 9180 ) N ;
    - fill_7 DECAPx10_ASAP7_75t_L + PLACED ( 5724 9180 ) N ;
    - fill_8 DECAPx10_ASAP7_75t_L + PLACED ( 2160 9450 ) FS ;
    - fill_9 DECAPx10_ASAP7_75t_L + PLACED ( 3348 9450 ) FS ;
    - fill_10 DECAPx10_ASAP7_75t_L + PLACED ( 4536 9450 ) FS ;
    - fill_11 DECAPx10_ASAP7_75t_L + PLACED ( 5724 9450 ) FS ;
    - fill_12 DECAPx10_ASAP7_75t_L + PLACED ( 2160 9720 ) N ;
    - fill_13 DECAPx10_ASAP7_75t_L + PLACED ( 3348 9720 ) N ;
    - fill_14 DECAPx10_ASAP7_75t_L + PLACED ( 4536 9720 ) N ;
    - fill_15 DECAPx10_ASAP7_75t_L + PLACED ( 5724 9720 ) N ;
    - fill_16 DECAPx10_ASAP7_75t_L + PLACED ( 2160 9990 ) FS ;
    - fill_17 DECAPx10_ASAP7_75t_L + PLACED ( 3348 9990 ) FS ;
    - fill_18 DECAPx10_ASAP7_75t_L + PLACED ( 4536 9990 ) FS ;
    - fill_19 DECAPx10_ASAP7_75t_L + PLACED ( 5724 9990 ) FS ;
END COMPONENTS
END DESIGN
