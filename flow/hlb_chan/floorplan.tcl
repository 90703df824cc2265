source flow/hlb_chan/setup.tcl
source flow/hlb_chan/sizes.tcl
source flow/scan.tcl

# OUTLINE
# The core fills the die, so the partition's rows reach its edges and the top sees no gap.
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $chan_width $chan_height] \
  -core_area [list 0 0 $chan_width $chan_height]
source flow/tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# PINS
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# North edge: the top's lanes, strobes and scores, clocks, resets, ring and test.
# South edge: each pseudo-channel's controller port under its own quarter, west to east,
# and the forwarded clocks and reset in the middle.
set slice [expr {$chan_width / 4.0}]
for {set channel 0} {$channel < 4} {incr channel} {
  set x0 [expr {$channel * $slice + 1.0}]
  set x1 [expr {($channel + 1) * $slice - 1.0}]
  set_io_pin_constraint -pin_names [port_names "pc${channel}_*"] -region bottom:$x0-$x1
}
set middle [expr {$chan_width / 2.0}]
set_io_pin_constraint -pin_names [port_names "ctl_*"] -region bottom:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]
set north_ports [port_names {top_* clk_core rst_core_n clk_cfg rst_cfg_n cfg_* test_mode scan_*}]
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 1.0

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# SCAN FLOPS
source flow/hlb_chan/scan_settings.tcl
scan_swap $scan_exclude

source flow/hlb_chan/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
