# CORE CLOCK
# The bypass muxes give clk_core to the divided domains, so no divided clock exists in this mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# FORWARDED CLOCKS
# The controller clock pins carry clk_core through the bypass muxes.
set div2_mux [get_pins u_divider.u_div2_mux.u_mux/Y]
set div4_mux [get_pins u_divider.u_div4_mux.u_mux/Y]
create_generated_clock -name ctl_clk_div2 -source $div2_mux -master_clock clk_core -divide_by 1 [get_ports ctl_clk_div2]
create_generated_clock -name ctl_clk_div4 -source $div4_mux -master_clock clk_core -divide_by 1 [get_ports ctl_clk_div4]
set_clock_uncertainty -setup 300 [get_clocks {ctl_clk_div2 ctl_clk_div4}]
set_clock_uncertainty -hold 8 [get_clocks {ctl_clk_div2 ctl_clk_div4}]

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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS BY CLOCK
# The tester shifts the clk_cfg chain (bit 7) on clk_cfg and every other chain on clk_core.
set cfg_chains {7}
set scan_ports [dict create clk_core {} clk_cfg {}]
for {set chain 0} {$chain < 8} {incr chain} {
  set clock_name [expr {$chain in $cfg_chains ? "clk_cfg" : "clk_core"}]
  dict lappend scan_ports $clock_name "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# PORTS ON CLK_CORE
# The tester drives and strobes every port but the ring and the clk_cfg chain on clk_core, with 3 ns
# of the 10 ns period.
set core_clock [at_mean_arrival clk_core]
set core_ports [concat top_* pc* ctl_rst_n [dict get $scan_ports clk_core]]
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
# The clk_cfg chain has the tester's 3 ns as well, counted from the clk_cfg registers.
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
# The ring's handshakes to and from the clk_core domain, which the divided domains join in this
# mode. The synchronizers decide the cycle, so only a bound of one period is kept and no hold.
# Both ends are registers, never a clock, so that no port path falls under these exceptions.
set cfg_registers [all_registers -clock clk_cfg]
set core_registers [all_registers -clock clk_core]
set_max_delay 10000 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_false_path -hold -from $cfg_registers -to $core_registers

# Reverse direction of the same handshakes
set_max_delay 10000 -ignore_clock_latency -from $core_registers -to $cfg_registers
set_false_path -hold -from $core_registers -to $cfg_registers
