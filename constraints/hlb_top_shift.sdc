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

# PORTS ON CLK_CORE
# The tester drives and strobes every port but the ring on clk_core, with 3 ns of the 10 ns period.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {rq* pc* scan_in[*]} -filter "direction == input"]
set core_outputs [get_ports {rq* pc* ctl*_rst_n scan_out[*]} -filter "direction == output"]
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
# only a bound of one period is kept and no hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Reverse direction of the same handshakes
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
