set design hlb_chan
source flow/corners.tcl

# CLOCK WIRES
# The tree runs on M4 to M6; estimate it as M5, not with the platform's signal average.
set_wire_rc -clock -layer M5

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
  {*}$clock_tree_options

# DIVIDER TAP
# The tree builder hangs the divider flops on a leaf, so the divided clocks start after the whole
# core tree. They get their own buffer on the clk_core pin's net instead, half way to the divider,
# and the cells from the flops through the bypass muxes go to SLVT. The divided trees then land
# close to the core tree.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set divider_flops {}
foreach cell [get_cells {u_divider.div2_q* u_divider.div4_q*}] {
  if {[string match DFF* [get_property $cell ref_name]]} {
    lappend divider_flops [get_full_name $cell]
  }
}
if {[llength $divider_flops] != 2} {
  error "divider tap: expected the two divided clock flops, found '$divider_flops'"
}
set tap_loads {}
foreach name $divider_flops {
  lappend tap_loads [get_pins $name/CLK]
}
set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $tap_loads -buffer_name divider_tap -net_name divider_clock]
set tap_inst [$block findInst [get_full_name $tap]]
set tap_input [$tap_inst findITerm A]
$tap_input disconnect
$tap_input connect $port_net

set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set flop_location [[$block findInst [lindex $divider_flops 0]] getLocation]
set tap_x [expr {([$port_box xMin] + [lindex $flop_location 0]) / 2000.0}]
set tap_y [expr {([$port_box yMin] + [lindex $flop_location 1]) / 2000.0}]
place_inst -name [$tap_inst getName] -location [list $tap_x $tap_y]

proc swap_to_slvt {inst} {
  set master [$inst getMaster]
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {_ASAP7_75t_SL}]
  set slvt [[ord::get_db] findMaster $name]
  if {$slvt != "NULL"} {
    $inst swapMaster $slvt
  }
}
foreach mux {u_divider.u_div2_mux.u_mux u_divider.u_div4_mux.u_mux} {
  set mux_inst [$block findInst $mux]
  swap_to_slvt $mux_inst
  set driver [[[$mux_inst findITerm A1] getNet] getFirstOutput]
  swap_to_slvt [$driver getInst]
}
foreach name $divider_flops {
  swap_to_slvt [$block findInst $name]
}

# PORT BUFFERS
# Every port that switches gets its own buffer.
buffer_ports -inputs -outputs
buffer_bare_inputs BUFx8_ASAP7_75t_R {clk_core clk_cfg}
detailed_placement

source flow/tree_repair.tcl
