set ::clock_tree_built 1
source flow/corners.tcl
source flow/$design/layers.tcl

# REPAIR ON THE ROUTED LAYOUT
# Timing is repaired on extracted wires and the changed nets are routed again. The layout tool's
# settings may name a routine of its own for this (routed_repair).
# A layout that the router left with shorts cannot be extracted; it then goes on unrepaired, so
# that its violations reach the reports.
if {[info procs routed_repair] != ""} {
  if {[catch routed_repair message]} {
    puts "final: routed repair stopped: $message"
  }
} else {
  extract_for_timing routed
  repair_design
  repair_timing -setup -max_passes 100
  # Hold keeps 15 ps, as the layout tool's routed repair does.
  repair_timing -hold -hold_margin 15 -allow_setup_violations
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/final_drc.rpt -verbose 1
}

# TEST CONTROL TREES ON ROUTED WIRES
# The repair above holds test_mode and scan_en constant, so it never sees their trees on real wires.
# They are repaired here with the case analysis lifted, on the parasitics the session holds from that
# repair. Every other net is held meanwhile, so that functional nets keep what that repair settled.
set block [ord::get_db_block]
array set test_tree {}
set pending [lmap port {test_mode scan_en} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set test_tree([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output != "NULL" && ![info exists test_tree([$output getName])]} {
      lappend pending $output
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [info exists test_tree([$net getName])]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "final: [array size test_tree] test control nets repaired, [llength $held_nets] nets held"

unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 15 -cap_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(RESULTS_DIR)/test_trees_drc.rpt -verbose 1 {*}$detailed_route_options

# FILL
# Plain fillers only: decap cells placed after routing can break the spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# CHECKS AND REPORTS
if {[catch {extract_for_timing final} message]} {
  puts "final: extraction stopped: $message; the reports below use estimated parasitics"
  estimate_parasitics -global_routing
}
source flow/tree_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
