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

# DIVIDED TREE DELAY
# From the tap, the divider flop, its inverter and the bypass mux take about 120 ps at SS, and the
# divided trees are built from the mux outputs by their own sink counts. The clk_div2 tree, which
# holds most of the partition's registers, is about as deep as the core tree, but the clk_div4 tree
# has two levels for its 112 status registers and lands about 110 ps ahead of the core registers.
# Each divided clock therefore gets a chain of buffers on the divided leg of its mux, until its
# registers' mean arrival meets the core registers' mean. A stage that would leave the means
# further apart is taken out again.
# The chain must not follow the mux. The timing view's clock tree path also takes the bypass leg,
# whatever test_mode holds, and that leg starts from a core leaf. A chain behind the mux made the
# view's latest sink about 610 ps instead of about 400 ps at SS, and scan capture clocked the status
# registers 100 ps after the core registers.
proc mean_clock_arrival_of {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_clock_gate]} continue
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {$clocks ne [list $clock_name]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "divided tree delay: $clock_name reaches no register"
  }
  expr {$total / $count}
}

estimate_parasitics -placement
set core_arrival [mean_clock_arrival_of clk_core]
set dbu [$block getDbUnitsPerMicron]
set delay_stages {}
foreach {clock mux} {clk_div4 u_divider.u_div4_mux.u_mux clk_div2 u_divider.u_div2_mux.u_mux} {
  set mux_inst [$block findInst $mux]
  lassign [$mux_inst getLocation] mux_x mux_y
  set gap [expr {$core_arrival - [mean_clock_arrival_of $clock]}]
  puts [format "divided tree delay: %s registers %.1f ps ahead of clk_core at %.1f ps, mux output at %.1f ps" \
    $clock $gap $core_arrival [get_property [get_pins $mux/Y] arrival_max_rise]]
  set stages 0
  while {$gap > 0} {
    set stage [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $mux/A1] -buffer_name ${clock}_delay \
      -net_name ${clock}_delayed -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]]
    estimate_parasitics -placement
    set next_gap [expr {$core_arrival - [mean_clock_arrival_of $clock]}]
    if {abs($next_gap) >= abs($gap)} {
      remove_buffers $stage
      estimate_parasitics -placement
      break
    }
    lappend delay_stages $stage
    set gap $next_gap
    incr stages
  }
  puts [format "divided tree delay: %s gets %d stages, registers %.1f ps ahead of clk_core" $clock $stages $gap]
}
# The repairs would size or remove the stages, which they take for plain buffers.
if {[llength $delay_stages]} {
  set_dont_touch $delay_stages
}

# PORT BUFFERS
# Every port that switches gets its own buffer.
buffer_ports -inputs -outputs
buffer_bare_inputs BUFx8_ASAP7_75t_R {clk_core clk_cfg}
detailed_placement

source flow/tree_repair.tcl
