# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# PORT BUFFERS HELD
# The unbuffering pass, and the setup repairs of later stages, take out the buffers that the stitch
# put on bare inputs, such as the scan inputs. They are held from here on.
set port_buffers [get_cells -quiet *_port_buffer]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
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
