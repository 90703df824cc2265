VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_test_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 36720 ) ;
COMPONENTS 4 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_block gds_test_block + FIXED ( 2160 1080 ) FN ;
    - u_ram fakeregfile_128x64 + FIXED ( 10800 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + PLACED ( 9 135 ) N ;
END PINS
NETS 1 ;
    - in ( PIN in ) ( u_inv A )
      + ROUTED M2 ( 9 135 ) ( 567 * ) VIA12 ;
END NETS
END DESIGN
