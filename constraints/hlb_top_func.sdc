# CORE CLOCK
create_clock -name clk_core -period 952 [get_ports clk_core]
set_clock_uncertainty -setup 28.56 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# Each partition's bypass mux drives its ctl_clk_div2 and ctl_clk_div4 pins, which are the nearest
# pins to the muxes that the top can name, since a partition is a hardened macro here. All eight
# dividers start on one core edge, so each divided clock is one clock over the four partitions.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 [get_pins u_chan*/ctl_clk_div2]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 [get_pins u_chan*/ctl_clk_div4]
set_clock_uncertainty -setup 57.12 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]
set_clock_uncertainty -setup 114.24 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# FORWARDED CLOCKS
# The controllers of partition q run on these, so their ports count from the clock at the output pin.
foreach q {0 1 2 3} {
  create_generated_clock -name ctl${q}_clk_div2 -source [get_pins u_chan${q}/ctl_clk_div2] -master_clock clk_div2 -divide_by 1 [get_ports ctl${q}_clk_div2]
  create_generated_clock -name ctl${q}_clk_div4 -source [get_pins u_chan${q}/ctl_clk_div4] -master_clock clk_div4 -divide_by 1 [get_ports ctl${q}_clk_div4]
}
set_clock_uncertainty -setup 57.12 [get_clocks ctl*_clk_div2]
set_clock_uncertainty -hold 8 [get_clocks ctl*_clk_div2]
set_clock_uncertainty -setup 114.24 [get_clocks ctl*_clk_div4]
set_clock_uncertainty -hold 8 [get_clocks ctl*_clk_div4]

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

# REQUESTER PORTS
set requester_inputs [get_ports {rq*_req_valid rq*_req_hdr[*] rq*_cpl_ready}]
set requester_outputs [get_ports {rq*_req_ready rq*_cpl_valid rq*_cpl_rec[*]}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 380 $requester_inputs
set_input_delay {*}$core_clock -min 0 $requester_inputs
set_output_delay {*}$core_clock -max 380 $requester_outputs
set_output_delay {*}$core_clock -min 0 $requester_outputs

# CONTROLLER PORTS
# Pseudo-channel p = 4q + c belongs to partition q and its forwarded clocks.
foreach q {0 1 2 3} {
  set channels [lmap c {0 1 2 3} { format pc%02d [expr {4 * $q + $c}] }]
  set command_inputs [get_ports [concat {*}[lmap name $channels { list ${name}_cmd_ready ${name}_cpl_valid ${name}_cpl[*] }]]]
  set command_outputs [get_ports [concat {*}[lmap name $channels { list ${name}_cmd_valid ${name}_cmd[*] }]]]
  set status_inputs [get_ports [concat {*}[lmap name $channels { list ${name}_sts[*] }]]]
  set div2_clock [at_mean_arrival ctl${q}_clk_div2]
  set div4_clock [at_mean_arrival ctl${q}_clk_div4]

  set_input_delay {*}$div2_clock -max 670 $command_inputs
  set_input_delay {*}$div2_clock -min 0 $command_inputs
  set_output_delay {*}$div2_clock -max 670 $command_outputs
  set_output_delay {*}$div2_clock -min 0 $command_outputs

  set_output_delay {*}$div2_clock -max 670 [get_ports ctl${q}_rst_n]
  set_output_delay {*}$div2_clock -min 0 [get_ports ctl${q}_rst_n]

  set_input_delay {*}$div4_clock -max 1900 $status_inputs
  set_input_delay {*}$div4_clock -min 0 $status_inputs
}

# PARTITION VIEWS ON DIVIDED CLOCKS
# A partition's Liberty view can only time its ports against its clk_core pin, but the registers
# behind its controller and divided scan ports run on clk_div2 or clk_div4, which rise only on
# the core edges in phase with the forwarded clocks. These paths therefore get the divided period:
# the capture moves to the second (fourth) core edge, and the launch of outputs back by one (three)
# core periods. The divider phase run of the testbench shows the forwarded clocks rising on those
# core edges, and flat timing across both netlists checks the same paths without the views.
set div2_chan_inputs [get_pins -quiet {u_chan*/pc*_cmd_ready u_chan*/pc*_cpl_valid u_chan*/pc*_cpl[*]}]
set div4_chan_inputs [get_pins -quiet {u_chan*/pc*_sts[*]}]
set div2_chan_outputs [get_pins -quiet {u_chan*/pc*_cmd_valid u_chan*/pc*_cmd[*] u_chan*/ctl_rst_n}]
set div4_chan_outputs {}
foreach pin [get_pins u_chan*/scan_out*] {
  set name [get_full_name $pin]
  if {[regexp {scan_out\[([3-6])\]$} $name -> chain]} {
    if {$chain == 6} {
      lappend div4_chan_outputs $pin
    } else {
      lappend div2_chan_outputs $pin
    }
  }
}
set_multicycle_path -setup 2 -end -to $div2_chan_inputs
set_multicycle_path -hold 1 -end -to $div2_chan_inputs
set_multicycle_path -setup 4 -end -to $div4_chan_inputs
set_multicycle_path -hold 3 -end -to $div4_chan_inputs
set_multicycle_path -setup 2 -start -through $div2_chan_outputs
set_multicycle_path -hold 1 -start -through $div2_chan_outputs
set_multicycle_path -setup 4 -start -through $div4_chan_outputs
set_multicycle_path -hold 3 -start -through $div4_chan_outputs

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
# The top's chains are scan_out[0:2] on clk_core and [3] on clk_cfg. Partition q's chains follow
# from bit 4 + 8q in its own order: three on clk_core, three on clk_div2, one on clk_div4, one on clk_cfg.
# The divided chains end on registers inside the partition, and the top has no divided register to
# take a mean arrival from. They count from the partition's forwarded clock at its output pin
# instead, which is the same divided clock as it leaves the block, as for the controller ports.
set_case_analysis 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 100 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set scan_clocks {clk_core clk_core clk_core clk_cfg}
for {set q 0} {$q < 4} {incr q} {
  lappend scan_clocks clk_core clk_core clk_core ctl${q}_clk_div2 ctl${q}_clk_div2 ctl${q}_clk_div2 ctl${q}_clk_div4 clk_cfg
}
set scan_references [dict create]
foreach clock_name [lsort -unique $scan_clocks] {
  dict set scan_references $clock_name [at_mean_arrival $clock_name]
}
for {set chain 0} {$chain < 36} {incr chain} {
  set scan_clock [dict get $scan_references [lindex $scan_clocks $chain]]
  set_output_delay {*}$scan_clock -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Both resets assert asynchronously and release through each level's own synchronizers, so hold
# has no meaning at the pins. The bounds keep every first stage, in the top and in the partitions,
# within one period of its clock from the pin.
# The bounds count from the pin, so the input delays stand at the ideal clock edge rather than at
# the registers' mean arrival.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CONFIGURATION CROSSINGS
# Window masks, pins and rewriter settings move into the core domain by a toggle handshake, and the
# acknowledges come back the same way. The synchronizers decide the cycle, so the bound keeps each
# held word within one core period of its toggle and hold is not checked. Both ends are registers,
# never a clock, so that no port path falls under these exceptions. A partition's view has checks
# against both its clock pins, so the timer counts each partition as a register of both clocks. The
# partitions are left out, or their clk_core and ring paths to the top would lose their hold checks.
set cfg_registers [get_cells [all_registers -clock clk_cfg] -filter "ref_name != hlb_chan"]
set core_registers [get_cells [all_registers -clock clk_core] -filter "ref_name != hlb_chan"]
set_max_delay 952 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_false_path -hold -from $cfg_registers -to $core_registers

# Reverse direction of the same handshakes
set_max_delay 952 -ignore_clock_latency -from $core_registers -to $cfg_registers
set_false_path -hold -from $core_registers -to $cfg_registers
