# CORE CLOCK
# The bypass muxes in the partitions give clk_core to the divided domains in this mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# FORWARDED CLOCKS
# The controller clock pins carry clk_core through the partitions' bypass muxes.
foreach q {0 1 2 3} {
  create_generated_clock -name ctl${q}_clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 1 [get_ports ctl${q}_clk_div2]
  create_generated_clock -name ctl${q}_clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 1 [get_ports ctl${q}_clk_div4]
}
set_clock_uncertainty -setup 300 [get_clocks ctl*_clk_div*]
set_clock_uncertainty -hold 8 [get_clocks ctl*_clk_div*]

# CONFIGURATION CLOCK
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# MODE
# Scan shift: the bypass muxes select clk_core, the reset synchronizers pass the pins through and
# every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, which stands for SS and FF here. Its derates are the
# kit's flop clock-to-output ratios from TT (1.47 to SS, 0.71 to FF, DFFHQNx1 at the middle of its
# table) with the on-chip variation of the other cells on top. Its setup checks grow alike.
set_timing_derate -cell_delay -early 0.67 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.55 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.55 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS BY CLOCK
# The tester shifts the clk_cfg chains on clk_cfg and every other chain on clk_core. These are the
# top's bit 3 and bit 7 of each partition, whose chains follow from bit 4 + 8q in its own order.
set cfg_chains {3}
foreach q {0 1 2 3} {
  lappend cfg_chains [expr {4 + 8 * $q + 7}]
}
set scan_ports [dict create clk_core {} clk_cfg {}]
for {set chain 0} {$chain < 36} {incr chain} {
  set clock_name [expr {$chain in $cfg_chains ? "clk_cfg" : "clk_core"}]
  dict lappend scan_ports $clock_name "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# PORTS ON CLK_CORE
# The tester drives and strobes every port but the ring and the clk_cfg chains on clk_core, with 3 ns
# of the 10 ns period.
set core_clock [at_mean_arrival clk_core]
set core_ports [concat rq* pc* ctl*_rst_n [dict get $scan_ports clk_core]]
set core_inputs [get_ports $core_ports -filter "direction == input"]
set core_outputs [get_ports $core_ports -filter "direction == output"]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CONFIGURATION RING
set ring_inputs [get_ports {cfg_in_valid cfg_in_data[*]}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data[*]}]
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 5000 $ring_inputs
set_input_delay {*}$cfg_clock -min 0 $ring_inputs
set_output_delay {*}$cfg_clock -max 5000 $ring_outputs
set_output_delay {*}$cfg_clock -min 0 $ring_outputs

# SCAN PORTS ON CLK_CFG
# The clk_cfg chains have the tester's 3 ns as well, counted from the top's clk_cfg registers.
set cfg_scan_ports [dict get $scan_ports clk_cfg]
set cfg_scan_inputs [get_ports $cfg_scan_ports -filter "direction == input"]
set cfg_scan_outputs [get_ports $cfg_scan_ports -filter "direction == output"]
set_input_delay {*}$cfg_clock -max 3000 $cfg_scan_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_scan_inputs
set_output_delay {*}$cfg_clock -max 3000 $cfg_scan_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_scan_outputs

# RESETS
# In this mode the reset pins reach the flop clears directly, past the synchronizers. The tester
# holds them high through shift, so they are bounded like the other inputs and hold is not checked.
# The bounds count from the pin, so the input delays stand at the ideal clock edge rather than at
# the registers' mean arrival.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CONFIGURATION CROSSINGS
# The ring's handshakes to and from the clk_core domain. The synchronizers decide the cycle, so
# only a bound of one period is kept and no hold. Both ends are registers, never a clock, so that no
# port path falls under these exceptions. A partition's view has checks against both its clock
# pins, so the timer counts each partition as a register of both clocks. The partitions are left
# out, or their clk_core and ring paths to the top would lose their hold checks.
set cfg_registers [get_cells [all_registers -clock clk_cfg] -filter "ref_name != hlb_chan"]
set core_registers [get_cells [all_registers -clock clk_core] -filter "ref_name != hlb_chan"]
set_max_delay 10000 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_false_path -hold -from $cfg_registers -to $core_registers

# Reverse direction of the same handshakes
set_max_delay 10000 -ignore_clock_latency -from $core_registers -to $cfg_registers
set_false_path -hold -from $core_registers -to $cfg_registers
