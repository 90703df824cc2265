set design hlb_chan
set ::clock_tree_built 1
source flow/corners.tcl
source flow/$design/layers.tcl
source flow/net_edits.tcl
source flow/eco_edits.tcl
set fillers {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# START
report_worst_slack -max
report_worst_slack -min
remove_fillers
set start_status [dict create]
foreach inst [$eco_block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set connections [net_connections]
global_route -start_incremental

# PATCH
source $::env(ECO_PATCH)
set removed [eco_sweep]
set report [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $report [join $removed "\n"]
close $report
puts "eco: [llength $::eco_new_insts] cells added, [llength $removed] removed"

# PLACES
# Every start cell is locked while the new cells are legalized, so that none moves.
eco_first_places
eco_clock_and_chain
set first_places [lmap inst $::eco_new_insts { list $inst {*}[$inst getLocation] }]
set start_nets [dict create]
foreach net [$eco_block getNets] {
  dict set start_nets [$net getName] 1
}
proc hold_start_cells {hold} {
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_status $name]} {
      continue
    }
    if {$hold} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    } else {
      $inst setDoNotTouch 0
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial] || ![dict exists $::start_nets [$net getName]]} {
      continue
    }
    set start_only 1
    foreach iterm [$net getITerms] {
      if {![dict exists $::start_status [[$iterm getInst] getName]]} {
        set start_only 0
        break
      }
    }
    $net setDoNotTouch [expr {$hold && $start_only}]
  }
}
hold_start_cells 1
detailed_placement
set moves [lmap item $first_places {
  lassign $item inst x0 y0
  lassign [$inst getLocation] x y
  expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}
}]
set moves [lsort -real $moves]
puts [format "eco: legalization moved new cells by %.2f um on average, %.2f um at most" \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end]]

# REPAIR OF THE NEW LOGIC
# Start cells, and nets between start cells only, stay as they are: repair sizes new cells and
# buffers the nets that reach them. The latency bits fan out to every entry of their table, as the
# old ones did through the buffers that the sweep removed. Start paths that the placement estimate
# reads as short are left for the routed check below.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15 -max_passes 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement
hold_start_cells 0
report_worst_slack -max
report_worst_slack -min

# ROUTING
# Only nets whose pins changed or moved lose their wires; the router takes them again.
unroute_changed_nets $connections
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1 {*}$detailed_route_options

# FILL
filler_placement $fillers
global_connect
check_placement

# REPORTS
if {[catch {extract_for_timing eco} message]} {
  puts "eco: extraction stopped: $message; the reports below use estimated parasitics"
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
set added 0
foreach inst [$eco_block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "eco: $added cells added in all, [llength $removed] removed"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
