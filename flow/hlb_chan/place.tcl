source flow/hlb_chan/setup.tcl
source flow/scan.tcl
source flow/hlb_chan/scan_settings.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.74 -pad_left 1 -pad_right 1

# SCAN CHAINS
set scan_chains {clk_core 3 u_divider.u_div2_mux.u_mux 3 u_divider.u_div4_mux.u_mux 1 clk_cfg 1}
scan_stitch $scan_exclude 8000 10.0 $scan_chains

source flow/place_repair.tcl
