set ::clock_tree_built 1
source flow/corners.tcl
source flow/$design/layers.tcl

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Slew and load are repaired with a margin, since extraction at sign-off reads more than the estimate.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -max_passes 100
# Hold keeps the tree stage's 10 ps; the global-route estimate has not been measured against sign-off.
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_groute.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1 {*}$detailed_route_options
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
