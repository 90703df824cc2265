# CORE CLOCK
create_clock -name clk_core -period 952 [get_ports clk_core]
set_clock_uncertainty -setup 28.56 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# Both are created on the bypass mux outputs, not on the divider flops, because a generated clock
# on a register output stops the clock tree builder. The divider flops toggle on rising core
# edges, and the clk_div4 flop toggles only where clk_div2 rises, so both rise together.
set div2_mux [get_pins u_divider.u_div2_mux.u_mux/Y]
set div4_mux [get_pins u_divider.u_div4_mux.u_mux/Y]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 $div2_mux
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 $div4_mux
set_clock_uncertainty -setup 57.12 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]
set_clock_uncertainty -setup 114.24 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# FORWARDED CLOCKS
# The controllers run on these, so their ports count from the clock at the output pin.
create_generated_clock -name ctl_clk_div2 -source $div2_mux -master_clock clk_div2 -divide_by 1 [get_ports ctl_clk_div2]
create_generated_clock -name ctl_clk_div4 -source $div4_mux -master_clock clk_div4 -divide_by 1 [get_ports ctl_clk_div4]
set_clock_uncertainty -setup 57.12 [get_clocks ctl_clk_div2]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk_div2]
set_clock_uncertainty -setup 114.24 [get_clocks ctl_clk_div4]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk_div4]

# CONFIGURATION CLOCK
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# MODE
# Functional mode selects the divided clocks at the bypass muxes and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# TOP INTERFACE ON CLK_CORE
# Half a core period on each side to start with. The longest top_ wire runs from the centre of
# the top's band to the north edge of u_chan0 (about 160 um across, 12 um of channel and 13 um
# into the band, 185 um in all). On M4 (20 ohm and 0.19 fF per um) that is about 66 ps unbuffered,
# and with one BUFx4 repeater, clock to output and setup the top needs about 150 ps of its 476 ps.
set core_inputs [get_ports {top_div_sync top_req*_valid top_req*_data*}]
set core_outputs [get_ports {top_cpl*_valid top_cpl*_tag* top_cpl*_rec*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 476 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# The completion lanes' ready comes straight from a register in the top, which needs clock to
# output and the wire (about 150 ps), so it takes 400 ps and the partition's ready logic 552 ps.
set ready_inputs [get_ports {top_cpl*_ready}]
set_input_delay {*}$core_clock -max 400 $ready_inputs
set_input_delay {*}$core_clock -min 0 $ready_inputs
set_output_delay {*}$core_clock -max 476 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# TOP INTERFACE FROM CLK_DIV2
# Credits, done strobes and scores leave on clk_div2 registers, and the top captures them on the
# next core edge, so they count against clk_core. They start from the controller ports' 670 ps.
set div2_outputs [get_ports {top_credit*_valid top_credit*_bg* top_done* top_score*}]
set_output_delay {*}$core_clock -max 670 $div2_outputs
set_output_delay {*}$core_clock -min 0 $div2_outputs

# CONTROLLER COMMAND AND COMPLETION
# The controllers take 670 ps at the block's ports. The top's port buffer and its wire to the
# partition pin add up to 50 ps more, which flat timing showed missing at 670.
set command_inputs [get_ports {pc*_cmd_ready pc*_cpl_valid pc*_cpl[*]}]
set command_outputs [get_ports {pc*_cmd_valid pc*_cmd[*]}]
set div2_clock [at_mean_arrival ctl_clk_div2]
set_input_delay {*}$div2_clock -max 720 $command_inputs
set_input_delay {*}$div2_clock -min 0 $command_inputs
set_output_delay {*}$div2_clock -max 720 $command_outputs
set_output_delay {*}$div2_clock -min 0 $command_outputs

# CONTROLLER RESET
# ctl_rst_n is captured by the controllers' command flops, so it gets the command budget plus
# 20 ps for the top's 4 um strip under the partition (wire and one port buffer at SS).
set_output_delay {*}$div2_clock -max 690 [get_ports ctl_rst_n]
set_output_delay {*}$div2_clock -min 0 [get_ports ctl_rst_n]

# CONTROLLER STATUS
set status_inputs [get_ports {pc*_sts[*]}]
set div4_clock [at_mean_arrival ctl_clk_div4]
set_input_delay {*}$div4_clock -max 1900 $status_inputs
set_input_delay {*}$div4_clock -min 0 $status_inputs

# CONFIGURATION RING
set ring_inputs [get_ports {cfg_in_valid cfg_in_data[*]}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data[*]}]
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 5000 $ring_inputs
set_input_delay {*}$cfg_clock -min 0 $ring_inputs
set_output_delay {*}$cfg_clock -max 5000 $ring_outputs
set_output_delay {*}$cfg_clock -min 0 $ring_outputs

# SCAN PORTS
# Functional mode holds scan_en low, so only the chains' last flops reach the scan outputs. The tester
# holds the scan inputs and does not read the outputs in this mode, so they get 100 ps outside.
# The chains are allocated by clock: scan_out[0:2] clk_core, [3:5] clk_div2, [6] clk_div4, [7] clk_cfg.
set_case_analysis 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 100 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set scan_clocks {clk_core clk_core clk_core clk_div2 clk_div2 clk_div2 clk_div4 clk_cfg}
set scan_references [dict create]
foreach clock_name [lsort -unique $scan_clocks] {
  dict set scan_references $clock_name [at_mean_arrival $clock_name]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_clock [dict get $scan_references [lindex $scan_clocks $chain]]
  set_output_delay {*}$scan_clock -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Both resets assert asynchronously and release through the partition's own synchronizers, so
# hold has no meaning at the pins. The bounds keep every first stage within one period of its
# clock from the pin.
# The bounds count from the pin, so the input delays stand at the ideal clock edge rather than at
# the registers' mean arrival.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CONFIGURATION CROSSINGS
# Configuration values move into the clk_div2 domain by a toggle handshake, and the error counts
# come back the same way. The synchronizer decides the cycle, so the bound keeps the held word
# within one core period of its toggle and hold is not checked. Both ends are registers, never a
# clock, so that no port path falls under these exceptions.
set cfg_registers [all_registers -clock clk_cfg]
set div2_registers [all_registers -clock clk_div2]
set_max_delay 952 -ignore_clock_latency -from $cfg_registers -to $div2_registers
set_false_path -hold -from $cfg_registers -to $div2_registers

# Reverse direction of the same handshakes
set_max_delay 952 -ignore_clock_latency -from $div2_registers -to $cfg_registers
set_false_path -hold -from $div2_registers -to $cfg_registers
