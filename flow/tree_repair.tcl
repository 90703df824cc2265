# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/tree_report.tcl

# SCAN ORDER
source flow/scan.tcl
scan_restitch
estimate_parasitics -placement

# REPAIR
# Slew and load are repaired with a margin, since extraction at sign-off reads more than the estimate.
repair_design -slew_margin 15 -cap_margin 10

# TEST CONTROL TREES
# Repair leaves nets that case analysis holds constant alone, but test_mode and scan_en switch on
# the tester and keep the slew limits. Their trees are repaired with the case analysis lifted.
# The estimate must be made again after lifting it, since constant nets get no wires in an estimate.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
detailed_placement
repair_timing -setup -max_passes 200
# Hold keeps 10 ps, about what the placement estimate reads above sign-off near the hold limit at
# FF. The routed repair takes what is left.
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
source flow/tree_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_design_area

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
