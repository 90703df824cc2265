source flow/hlb_top/setup.tcl

# GLOBAL ROUTE
# M2 keeps half its tracks for the cells' own pins, the upper layers a fifth.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {cap slew fanout} -format full
write_db $::env(RESULTS_DIR)/4_groute.odb
write_def $::env(RESULTS_DIR)/4_groute.def
