# One corner a session: with several corners loaded the fast view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]
  }
}
read_db $::env(FROM_DB)

# The view's arcs must not hold the input driver's delay, which the top adds again.
set source [open constraints/hlb_chan_func.sdc]
set view_sdc $::env(RESULTS_DIR)/hlb_chan_view.sdc
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/extraction.tcl
set view_dir $::env(RESULTS_DIR)/views
file mkdir $view_dir
extract_for_timing views/hlb_chan_$corner

write_timing_model -library_name hlb_chan_$corner $view_dir/hlb_chan_${corner}_registers.lib

# FORWARDED CLOCK ARCS
# The model leaves out arcs to pins in a clock network, so the top would see no path from clk_core to
# ctl_clk_div2 and ctl_clk_div4, and could not measure its divided clocks. Two more models time these
# pins as data: from the divider flops in functional mode, and through the bypass muxes in test mode.
# scripts/view_clock_arcs.py adds their arcs to the pins, each under its test_mode condition.
delete_generated_clock [get_clocks {ctl_clk_div2 ctl_clk_div4}]
delete_generated_clock [get_clocks {clk_div2 clk_div4}]
write_timing_model -library_name divided $view_dir/hlb_chan_${corner}_divided.lib
set_case_analysis 1 [get_ports test_mode]
delete_clock [all_clocks]
write_timing_model -library_name bypass $view_dir/hlb_chan_${corner}_bypass.lib
# ABSTRACT
# The settings may keep the real shapes near the edges, so that the top can enter the pins.
set abstract_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
if {$corner == "slow"} {
  write_abstract_lef {*}$abstract_options build/hlb_chan/hlb_chan.lef
}
