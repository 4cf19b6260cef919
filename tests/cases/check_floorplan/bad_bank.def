VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wqe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85104 182520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1536 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 181170 N DO 1536 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ram fakeram_256x128 + PLACED ( 20000 40000 ) W ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 104500 40000 ) N ;
END COMPONENTS
PINS 3 ;
    - lkup_valid + NET lkup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 40008 182320 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 90012 ) E ;
    - lres_valid + NET lres_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( 0 -12 ) ( 200 12 )
        + PLACED ( 84904 90012 ) W ;
END PINS
NETS 3 ;
    - lkup_valid ( PIN lkup_valid ) ( u_buffer A ) ;
    - fill_data[0] ( PIN fill_data[0] ) ;
    - lres_valid ( PIN lres_valid ) ( u_buffer Y ) ;
END NETS
END DESIGN
