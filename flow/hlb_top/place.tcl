source flow/hlb_top/setup.tcl
source flow/scan.tcl
source flow/port_buffers.tcl
source flow/hlb_top/scan_settings.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer. The controller ports' buffers sit in the strip
# under the partitions.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Placed for wire length alone: timing-driven placement pulled the reorder buffers' registers round
# u_chan1 toward the partitions' pins and left -756 ps after repair, against -198 ps here, which the
# clock-tree stage's repair closes (+1.3 ps). A target density of 0.6 keeps the band's cells
# spread, since at 0.74 the router left 1,434 violations where the steering logic crowds the M7
# supply stacks over u_chan1.
global_placement -density 0.6 -pad_left 1 -pad_right 1

# SCAN CHAINS
set scan_chains {clk_core 3 clk_cfg 1}
scan_stitch $scan_exclude 8000 10.0 $scan_chains
buffer_bare_inputs BUFx8_ASAP7_75t_R {clk_core clk_cfg}

source flow/place_repair.tcl
