set design hlb_top
source flow/corners.tcl

# CLOCK WIRES
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS OFF THE TREE
# The tree builder puts macros on a tree of their own, which clocks the register files well before
# the registers around them. Their clock pins leave the net for the build, and go onto the leaf
# nearest to each afterwards, with the registers they talk to.
set block [ord::get_db_block]
set register_file_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeregfile_128x64"} { continue }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    lappend register_file_clocks $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# The partitions' clock pins carry their internal latency from their timing views, so the tree
# clocks them early and the top's own registers late, which balances both against each other.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
  {*}$clock_tree_options

proc nearest_leaf {location} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    set leaf_net [$output getNet]
    if {$leaf_net == "NULL"} { continue }
    set at [$inst getLocation]
    set distance [expr {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1])}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  return $best
}
foreach iterm $register_file_clocks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set leaf [nearest_leaf $location]
  puts "register file clock [$inst getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
  $iterm connect $leaf
}

source flow/tree_repair.tcl
