VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_test_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
COMPONENTS 3 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 9 540 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 2151 540 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( u_inv A )
      + ROUTED M2 ( 9 540 ) ( 567 * ) VIA12
      NEW M1 ( 567 540 ) ( * 135 ) ;
    - y ( PIN y ) ( u_buf Y ) ;
END NETS
END DESIGN
