source flow/hlb_top/setup.tcl
source flow/scan.tcl
source flow/hlb_top/scan_settings.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer. The controller ports' buffers sit in the strip
# under the partitions.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.74 -pad_left 1 -pad_right 1

# SCAN CHAINS
set scan_chains {clk_core 3 clk_cfg 1}
scan_stitch $scan_exclude 8000 10.0 $scan_chains

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
detailed_placement
check_placement

# SUPPLY
# Every cell, tap and macro must hang on the grid; a cut-off part stops the flow.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
foreach clock {clk_core clk_div2 clk_div4 clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -format full_clock_expanded
}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
