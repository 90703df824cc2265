# Bad top for the floorplan check: far under its utilization, not 2:1, a cell in an SRAM keep-out and in a plain channel, a channel 14 um wide and two M7 stripes only.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hlb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 unit 0 100000 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 unit 0 100270 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_chan0 hlb_chan + FIXED ( 2000 4000 ) N ;
    - u_chan1 hlb_chan + FIXED ( 24000 4000 ) N ;
    - u_chan2 hlb_chan + FIXED ( 76000 4000 ) N ;
    - u_chan3 hlb_chan + FIXED ( 98000 4000 ) N ;
    - u_rob0.u_even.u_macro fakeregfile_128x64 + FIXED ( 47000 30000 ) FN ;
    - u_rob0.u_odd.u_macro fakeregfile_128x64 + FIXED ( 57000 30000 ) N ;
    - TAP_keepout TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 46200 29500 ) N ;
    - channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 22500 10000 ) N ;
    - scan_in_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - u_icg ICGx1_ASAP7_75t_R + PLACED ( 101000 100000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 103000 100000 ) N ;
    - u_steer.f0 SDFHx1_ASAP7_75t_R + PLACED ( 104000 100000 ) N ;
    - u_credit.count\[0\]$_DFF_PP0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 106000 100000 ) N ;
    - u_credit.count\[0\]$_DFF_PP0__scan_mux AO22x1_ASAP7_75t_R + PLACED ( 108000 100000 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 109000 100000 ) N ;
    - u_steer.f2 SDFHx1_ASAP7_75t_R + PLACED ( 100000 100270 ) FS ;
    - u_cfg.f3 SDFHx1_ASAP7_75t_R + PLACED ( 102000 100270 ) FS ;
    - u_core_reset_sync.stage1$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 104000 100270 ) FS ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 -60000 ) ( 272 60000 ) + FIXED ( 30000 60000 ) N ;
    - rq0_req_valid + NET rq0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 90000 119958 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100000 119958 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100096 119958 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100192 119958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100288 119958 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110000 ) N ;
    - rst_cfg_n + NET rst_cfg_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110096 ) N ;
    - pc00_cmd_valid + NET pc00_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 42 ) N ;
    - pc15_cmd_valid + NET pc15_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 110000 42 ) N ;
    - ctl0_rst_n + NET ctl0_rst_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 119958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5096 119958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5192 119958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5288 119958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 119958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6096 119958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6192 119958 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6288 119958 ) N ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110192 ) N ;
    - cfg_out_valid + NET cfg_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110288 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M7 RECT ( 8000 0 ) ( 12000 120000 ) ;
    - LAYER M7 RECT ( 20000 0 ) ( 24000 120000 ) ;
    - PLACEMENT RECT ( 22000 4000 ) ( 24000 44000 ) ;
END BLOCKAGES
NETS 17 ;
    - clk_core ( PIN clk_core ) ( u_icg CLK ) ( clock_buffer A ) ( u_credit.count\[0\]$_DFF_PP0_ CLK )
      ( u_core_reset_sync.stage1$_DFF_PN0_ CLK ) + USE CLOCK ;
    - gated_clock ( u_icg GCLK ) ( u_steer.f0 CLK ) + USE CLOCK ;
    - buffered_clock ( clock_buffer Y ) ( u_steer.f2 CLK ) + USE CLOCK ;
    - clk_cfg ( PIN clk_cfg ) ( u_cfg.f3 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer A ) + USE SIGNAL ;
    - scan_in_buffered ( scan_in_buffer Y ) ( u_steer.f0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_steer.f0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_credit.count\[0\]$_DFF_PP0__scan_mux B1 ) + USE SIGNAL ;
    - u_credit.count\[0\]$_DFF_PP0__scan_d ( u_credit.count\[0\]$_DFF_PP0__scan_mux Y ) ( data_buffer A ) + USE SIGNAL ;
    - data_buffered ( data_buffer Y ) ( u_credit.count\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_credit.count\[0\]$_DFF_PP0_ QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_steer.f2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_steer.f2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_cfg.f3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_cfg.f3 QN ) ( u_credit.count\[0\]$_DFF_PP0__scan_mux A1 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_steer.f0 SE ) ( u_steer.f2 SE ) ( u_cfg.f3 SE ) + USE SIGNAL ;
    - cfg_in_valid ( PIN cfg_in_valid ) ( u_cfg.f3 D ) + USE SIGNAL ;
END NETS
END DESIGN
