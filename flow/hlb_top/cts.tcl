set design hlb_top
source flow/corners.tcl

# CLOCK WIRES
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCKS OFF THE TREE
# The tree builder puts macros on a tree of their own, which clocks the register files well before
# the registers around them. Their clock pins leave the net for the build and join the tree
# afterwards beside the nearest leaf, with the registers they talk to.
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

# REGISTER FILE CLOCKS BACK ON THE TREE
# Each register file clock pin takes 25 fF, as much as 40 flops. Hung straight on a leaf, they
# slowed that leaf's edges to 135 ps at TT and made the register files the latest sinks of the tree.
# Each pin gets a BUFx8 of its own by the pin instead, driven from the net that feeds the nearest
# leaf buffer, so it arrives with that leaf and leaves the leaf's load alone.
proc nearest_leaf_buffer {x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} { continue }
    if {[[$inst findITerm Y] getNet] == "NULL"} { continue }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set register_file_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach iterm $register_file_clocks {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf [nearest_leaf_buffer $x $y]
  set feed [[$leaf findITerm A] getNet]

  set name [string map {. _} [$inst getName]]_${pin_name}
  set buffer [odb::dbInst_create $block $register_file_buffer ${name}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net

  # Just outside the macro edge that holds the pin; the tree stage's legalization settles it.
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - 2000}]
  } else {
    set x [expr {[$macro_box xMax] + 1000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "register file clock [$inst getName]/$pin_name by [$buffer getName] from [$feed getName]"
}

source flow/tree_repair.tcl
