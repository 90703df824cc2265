source flow/hlb_top/setup.tcl
source flow/scan.tcl
source flow/hlb_top/scan_settings.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer. The controller ports' buffers sit in the strip
# under the partitions.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.74 -pad_left 1 -pad_right 1

# SCAN CHAINS
set scan_chains {clk_core 3 clk_cfg 1}
scan_stitch $scan_exclude 8000 10.0 $scan_chains

source flow/place_repair.tcl
