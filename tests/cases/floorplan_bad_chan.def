# Bad partition for the floorplan check: a turned macro, a controller pin on the north edge, a scan pin on M7, and scan chains that mix clocks, hold a divider flop and miss a flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hlb_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 unit 0 0 N DO 90 BY 1 STEP 54 0 ;
ROW ROW_1 unit 0 270 FS DO 90 BY 1 STEP 54 0 ;
ROW ROW_2 unit 0 540 N DO 90 BY 1 STEP 54 0 ;
ROW ROW_3 unit 0 810 FS DO 90 BY 1 STEP 54 0 ;
ROW ROW_4 unit 0 1080 N DO 90 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - FILLER_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1080 ) N ;
    - u_regfile fakeregfile_128x64 + FIXED ( 6000 500 ) E ;
    - u_lane.a0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_ring.a1 SDFHx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - u_divider.count_q SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_cfg.error_sent\[1\]$_DFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - u_queue.c3 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_queue.c4 SDFHx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_queue.c5 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_queue.c6 SDFHx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
    - u_queue.c7 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_cfg.stray SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - chain3_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
END COMPONENTS
PINS 22 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -200 -500 ) ( 200 500 )
        + FIXED ( 5000 4900 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 5358 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1200 5358 ) N ;
    - top_req0_valid + NET top_req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1400 5358 ) N ;
    - pc0_cmd_valid + NET pc0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 5358 ) N ;
    - ctl_rst_n + NET ctl_rst_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5400 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2000 5358 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -32 -64 ) ( 32 64 ) + PLACED ( 2100 5336 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2200 5358 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2300 5358 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2400 5358 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2500 5358 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2600 5358 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2700 5358 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 5358 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3100 5358 ) N ;
    - scan_out[2] + NET u_cfg.error_sent\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3200 5358 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3300 5358 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3400 5358 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3500 5358 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3600 5358 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3700 5358 ) N ;
END PINS
NETS 22 ;
    - clk_core ( PIN clk_core ) ( u_lane.a0 CLK ) ( u_divider.count_q CLK ) ( u_cfg.error_sent\[1\]$_DFFE_PP0P_ CLK )
      ( u_queue.c3 CLK ) ( u_cfg.stray CLK ) ( clock_buffer A ) + USE CLOCK ;
    - clk_core_buffered ( clock_buffer Y ) ( u_queue.c4 CLK ) ( u_queue.c5 CLK ) ( u_queue.c6 CLK ) ( u_queue.c7 CLK ) + USE CLOCK ;
    - clk_cfg ( PIN clk_cfg ) ( u_ring.a1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane.a0 SI ) + USE SIGNAL ;
    - a0_q ( u_lane.a0 QN ) ( u_ring.a1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring.a1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_divider.count_q SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_divider.count_q QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_cfg.error_sent\[1\]$_DFFE_PP0P_ SI ) + USE SIGNAL ;
    - u_cfg.error_sent\[1\] ( u_cfg.error_sent\[1\]$_DFFE_PP0P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_queue.c3 SI ) + USE SIGNAL ;
    - c3_q ( u_queue.c3 QN ) ( chain3_buffer A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_buffer Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_queue.c4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_queue.c4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_queue.c5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_queue.c5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_queue.c6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_queue.c6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_queue.c7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_queue.c7 QN ) + USE SIGNAL ;
    - stray_q ( u_cfg.stray QN ) ( u_cfg.stray SI ) + USE SIGNAL ;
END NETS
END DESIGN
