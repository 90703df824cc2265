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
set pin_exclusions {}
proc place_pins_exclude {interval} {
  lappend ::pin_exclusions -exclude $interval
}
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
# The M5 supply pairs reach the north and south edges every 5.4 um with their via stacks from M2;
# pins beside them cannot be entered without breaking spacing, so those columns get no pin. Pins
# stay on M5, since the top found no access to M3 pins inside the partition's obstruction.
set strap_pitch 5.4
for {set x 0.0} {$x < $chan_width} {set x [expr {$x + $strap_pitch}]} {
  set x0 [expr {max(0.0, $x)}]
  set x1 [expr {min($chan_width, $x + 0.912)}]
  place_pins_exclude top:$x0-$x1
  place_pins_exclude bottom:$x0-$x1
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 1.0 {*}$pin_exclusions

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# SCAN FLOPS
source flow/hlb_chan/scan_settings.tcl
scan_swap $scan_exclude

# RESET BYPASS MUXES
# Repairs must keep their one-cell form, which lets functional mode cut the raw reset off.
set_dont_touch [get_cells {*_reset_sync.u_mux *_reset_sync.u_select_inv}]

source flow/hlb_chan/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
