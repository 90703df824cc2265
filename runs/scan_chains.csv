# Written by scripts/gate_sim/scan_chains.py from build/hlb_chan/final.v and build/hlb_top/final.v
level,chain,clock,flops,inverters,output,through
hlb_chan,0,clk_core,2496,2,true,
hlb_chan,1,clk_core,2496,8,true,
hlb_chan,2,clk_core,2496,4,true,
hlb_chan,3,clk_div2,4612,22,true,
hlb_chan,4,clk_div2,4612,26,true,
hlb_chan,5,clk_div2,4610,18,true,
hlb_chan,6,clk_div4,112,4,true,
hlb_chan,7,clk_cfg,40,0,true,
hlb_top,0,clk_core,3191,0,inverted,
hlb_top,1,clk_core,3191,0,inverted,
hlb_top,2,clk_core,3189,0,inverted,
hlb_top,3,clk_cfg,234,0,true,
hlb_top,4,clk_core,2496,2,true,u_chan0.scan_in[0]
hlb_top,5,clk_core,2496,8,true,u_chan0.scan_in[1]
hlb_top,6,clk_core,2496,4,true,u_chan0.scan_in[2]
hlb_top,7,clk_div2,4612,22,true,u_chan0.scan_in[3]
hlb_top,8,clk_div2,4612,26,true,u_chan0.scan_in[4]
hlb_top,9,clk_div2,4610,18,true,u_chan0.scan_in[5]
hlb_top,10,clk_div4,112,4,true,u_chan0.scan_in[6]
hlb_top,11,clk_cfg,40,0,true,u_chan0.scan_in[7]
hlb_top,12,clk_core,2496,2,true,u_chan1.scan_in[0]
hlb_top,13,clk_core,2496,8,true,u_chan1.scan_in[1]
hlb_top,14,clk_core,2496,4,true,u_chan1.scan_in[2]
hlb_top,15,clk_div2,4612,22,true,u_chan1.scan_in[3]
hlb_top,16,clk_div2,4612,26,true,u_chan1.scan_in[4]
hlb_top,17,clk_div2,4610,18,true,u_chan1.scan_in[5]
hlb_top,18,clk_div4,112,4,true,u_chan1.scan_in[6]
hlb_top,19,clk_cfg,40,0,true,u_chan1.scan_in[7]
hlb_top,20,clk_core,2496,2,true,u_chan2.scan_in[0]
hlb_top,21,clk_core,2496,8,true,u_chan2.scan_in[1]
hlb_top,22,clk_core,2496,4,true,u_chan2.scan_in[2]
hlb_top,23,clk_div2,4612,22,true,u_chan2.scan_in[3]
hlb_top,24,clk_div2,4612,26,true,u_chan2.scan_in[4]
hlb_top,25,clk_div2,4610,18,true,u_chan2.scan_in[5]
hlb_top,26,clk_div4,112,4,true,u_chan2.scan_in[6]
hlb_top,27,clk_cfg,40,0,true,u_chan2.scan_in[7]
hlb_top,28,clk_core,2496,2,true,u_chan3.scan_in[0]
hlb_top,29,clk_core,2496,8,true,u_chan3.scan_in[1]
hlb_top,30,clk_core,2496,4,true,u_chan3.scan_in[2]
hlb_top,31,clk_div2,4612,22,true,u_chan3.scan_in[3]
hlb_top,32,clk_div2,4612,26,true,u_chan3.scan_in[4]
hlb_top,33,clk_div2,4610,18,true,u_chan3.scan_in[5]
hlb_top,34,clk_div4,112,4,true,u_chan3.scan_in[6]
hlb_top,35,clk_cfg,40,0,true,u_chan3.scan_in[7]
