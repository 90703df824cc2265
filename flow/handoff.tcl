set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
file mkdir $out_dir

# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, the fast view takes the slow clock to output.
foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]
  }
}
if {$level eq "hlb_top"} {
  read_liberty build/hlb_top/fakeregfile_128x64.lib
  read_liberty build/hlb_chan/hlb_chan_$corner.lib
}
read_db $::env(FROM_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "handoff: $::env(FROM_DB) holds [$block getName], not $level"
  exit 1
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set spef $out_dir/${level}_$corner_tag.spef

# MODE CONSTRAINTS
# Written with the clocks propagated on the extracted wires, so that the port references which the
# constraints take at the mean clock arrival stand as plain pins and the chip needs no helper to
# read them. Scan capture is the shift constraints with scan_en held low, as flat timing takes it.
if {$mode ne ""} {
  read_spef $spef
  set source_mode [expr {$mode eq "capture" ? "shift" : $mode}]
  read_sdc constraints/${level}_$source_mode.sdc
  if {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  write_sdc -digits 3 $out_dir/${level}_$mode.sdc
  exit
}

# PARASITICS
# The kit has one set of extraction rules, which every corner uses.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# NETLIST AND ABSTRACT
if {$corner eq "slow"} {
  write_verilog $out_dir/$level.v
  if {$level eq "hlb_top"} {
    set abstract_options {}
    if {[info exists ::env(LAYOUT_SETTINGS)]} {
      source $::env(LAYOUT_SETTINGS)
    }
    write_abstract_lef {*}$abstract_options $out_dir/hlb_top.lef
  }
}

# TIMING MODELS
# The partition's views come from its own flow. The top's arcs must not hold the input driver's
# delay, which the chip adds again.
if {$level ne "hlb_top"} {
  exit
}
set model_dir $out_dir/models
file mkdir $model_dir
set source [open constraints/hlb_top_func.sdc]
set model_sdc $model_dir/hlb_top_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name hlb_top_$corner $model_dir/hlb_top_${corner}_registers.lib

# FORWARDED CLOCK ARCS
# The model has no arc into a pin of a clock network, so the forwarded clock ports are timed as data
# in two more models, through the partitions' divided arcs in functional mode and through their
# bypass arcs in test mode. The build joins them into the view under test_mode conditions.
delete_generated_clock [get_clocks {ctl*_clk_div2 ctl*_clk_div4}]
delete_generated_clock [get_clocks {clk_div2 clk_div4}]
write_timing_model -library_name divided $model_dir/hlb_top_${corner}_divided.lib
set_case_analysis 1 [get_ports test_mode]
delete_clock [all_clocks]
write_timing_model -library_name bypass $model_dir/hlb_top_${corner}_bypass.lib

# CLOCK ARRIVALS
# The figures that the chip's clocks must match, under the functional constraints: clk_core at the
# requester port registers and the forwarded clocks at their ports. Each figure lies midway between
# the early and the late arrival, as the port budgets count it.
read_sdc constraints/hlb_top_func.sdc
set_propagated_clock [all_clocks]

proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 2 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "handoff: no rising $clock arrival at [get_full_name $pin]"
    exit 1
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

set requester_inputs [get_ports {rq*_req_valid rq*_req_hdr[*] rq*_cpl_ready}]
set requester_registers [get_fanout -from $requester_inputs -endpoints_only -only_cells]
set arrivals {}
foreach register $requester_registers {
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $clock_pin]} {
    lappend arrivals [lindex [rise_arrival $clock_pin clk_core] 2]
  }
}
if {![llength $arrivals]} {
  puts "handoff: no register behind the requester inputs"
  exit 1
}
set arrivals [lsort -real $arrivals]
puts [format "clock arrival %s: clk_core at %d requester input registers %.1f to %.1f ps, mean %.1f ps;\
  mean of every clk_core register %.1f ps, of every clk_cfg register %.1f ps" $corner_tag [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [mean_clock_arrival clk_core] [mean_clock_arrival clk_cfg]]
foreach q {0 1 2 3} {
  foreach divider {2 4} {
    set clock ctl${q}_clk_div$divider
    lassign [rise_arrival [get_ports $clock] $clock] early late middle
    puts [format "clock arrival %s: %s at its port %.1f ps (early %.1f, late %.1f)" $corner_tag $clock $middle $early $late]
  }
}
