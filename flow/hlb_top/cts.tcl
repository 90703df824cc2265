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
# The tree is estimated by the extraction rules, as is the balance below. On the plain M5 estimate
# a tree balanced by the estimate put the top's registers 40 to 70 ps after the partitions' and up
# to 680 ps deep at SS once extracted. The plain estimate returns for the repair.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
  {*}$clock_tree_options

# TOP SINKS DELAYED TO THE PARTITIONS
# The tree builder balances the partitions' clock pins by their views' clock tree path, but it leaves
# the top's own registers ahead of the partitions' (CTS-0912 gives that skew), about 50 ps on this
# placement. The trunk from the port to the partitions' pins is found by walking up from each pin,
# and every branch that leaves it for the top's own sinks gets the same chain of buffers, stage by
# stage, until the top's latest register meets the partitions' latest registers by their views,
# averaged over the four. A stage that would leave them further apart is taken out again. The
# register files' clock pins are still off the tree here, and join it below beside the leaves of
# these branches.
proc top_latest_sink {} {
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match u_chan* [get_full_name [get_property $pin instance]]]} continue
    if {[lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] ne "clk_core"} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# The clock tree path inside a partition by its view, added to its pin's arrival in the latency
# report. The four views are one partition's, so the path is the same behind each pin.
proc partition_clock_tree_path {partition_pins} {
  with_output_to_variable text { report_clock_latency -include_internal_latency -corner slow -clock clk_core -digits 3 }
  set rise [lindex [regexp -inline {rise -> rise\n(.*?)\n\n} $text] 1]
  set lines [regexp -all -inline -line {^\s*([0-9.]+)\s+network latency (\S+)$} $rise]
  if {[llength $lines] != 6} {
    error "top sink delay: no latest sink in the clock latency report"
  }
  lassign [lrange $lines 3 5] line latest pin_name
  if {$pin_name ni [dict keys $partition_pins]} {
    return ""
  }
  expr {$latest - [get_property [get_pins $pin_name] arrival_max_rise]}
}

proc partitions_latest_register {partition_pins internal} {
  set total 0.0
  dict for {name pin} $partition_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise] + $internal}]
  }
  expr {$total / [dict size $partition_pins]}
}

set partition_pins {}
set trunk {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hlb_chan"} continue
  set iterm [$inst findITerm clk_core]
  dict set partition_pins [$inst getName]/clk_core [get_pins [$inst getName]/clk_core]
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] != "NULL"} {
    set driver_inst [$driver getInst]
    dict set trunk [$driver_inst getName] $net
    set net [[$driver_inst findITerm A] getNet]
  }
  dict set trunk port $net
}
if {[dict size $partition_pins] != 4} {
  error "top sink delay: found [dict size $partition_pins] partitions, not 4"
}
set branches {}
foreach net [lsort -unique [dict values $trunk]] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load_inst [$iterm getInst]
    if {[dict exists $trunk [$load_inst getName]] || [[$load_inst getMaster] getName] eq "hlb_chan"} continue
    set pin_name [string map {[ \[ ] \]} [$load_inst getName]]/[[$iterm getMTerm] getName]
    lappend loads [get_pins $pin_name]
  }
  if {[llength $loads]} {
    lappend branches $loads
  }
}

estimate_parasitics -placement
set internal [partition_clock_tree_path $partition_pins]
set latest [top_latest_sink]
if {$internal eq ""} {
  set gap 0.0
  puts [format "top sink delay: the top's latest register at %.1f ps is later than every partition's" $latest]
} else {
  set gap [expr {[partitions_latest_register $partition_pins $internal] - $latest}]
  puts [format "top sink delay: %d branches leave the trunk, partition clock tree path %.1f ps, top's latest register %.1f ps ahead of the partitions'" \
    [llength $branches] $internal $gap]
}
set chains $branches
set delay_stages {}
set stages 0
while {$gap > 0} {
  set added {}
  set next_chains {}
  foreach loads $chains {
    set stage [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads -buffer_name top_clock_delay \
      -net_name top_clock_delayed]
    lappend added $stage
    lappend next_chains [list [get_pins [get_full_name $stage]/A]]
  }
  estimate_parasitics -placement
  set next_gap [expr {[partitions_latest_register $partition_pins $internal] - [top_latest_sink]}]
  if {abs($next_gap) >= abs($gap)} {
    remove_buffers $added
    estimate_parasitics -placement
    break
  }
  lappend delay_stages {*}$added
  set chains $next_chains
  set gap $next_gap
  incr stages
}
puts [format "top sink delay: %d stages on each branch, top's latest register %.1f ps ahead of the partitions'" $stages $gap]
if {[llength $delay_stages]} {
  set_dont_touch $delay_stages
}

# CORE RESET SYNCHRONIZER ONE LEVEL UP
# The synchronizer's output reaches 3,600 reset pins over the whole top through a long buffer
# chain, and the farthest pins missed recovery at SS by 23 ps. Its two flops leave their leaf and
# take a buffer of their own from the net that feeds that leaf, which clocks them about one leaf
# delay (30 to 40 ps) ahead of the registers around them. That stays inside the skew target, and
# removal has hundreds of picoseconds to spare on the same chain.
set block [ord::get_db_block]
set sync_flops {}
foreach cell [get_cells {u_core_reset_sync.stage*}] {
  if {[string match DFF* [get_property $cell ref_name]]} {
    lappend sync_flops [get_full_name $cell]
  }
}
if {[llength $sync_flops] != 2} {
  error "reset synchronizer clock: expected two flops, found [llength $sync_flops]"
}
set sync_clocks [lmap name $sync_flops { get_pins $name/CLK }]
set leaf_net [[[$block findInst [lindex $sync_flops 0]] findITerm CLK] getNet]

# The tree may put the two flops on different leaves: the second then joins the first's leaf
set second_clock [[$block findInst [lindex $sync_flops 1]] findITerm CLK]
if {[$second_clock getNet] ne $leaf_net} {
  puts "reset synchronizer clock: [lindex $sync_flops 1] moves from [[$second_clock getNet] getName] to [$leaf_net getName]"
  $second_clock disconnect
  $second_clock connect $leaf_net
}
set leaf_buffer [[$leaf_net getFirstOutput] getInst]
set feed_net [[$leaf_buffer findITerm A] getNet]
set sync_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $sync_clocks \
  -buffer_name reset_sync_clock -net_name reset_sync_clock]
set sync_inst [$block findInst [get_full_name $sync_buffer]]
set sync_input [$sync_inst findITerm A]
$sync_input disconnect
$sync_input connect $feed_net
set_dont_touch $sync_buffer
puts "reset synchronizer clock: [llength $sync_clocks] flops on [$sync_inst getName] from [$feed_net getName], the feed of [$leaf_buffer getName]"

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

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source flow/tree_repair.tcl
