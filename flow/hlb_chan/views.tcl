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
read_sdc $view_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hlb_chan_$corner build/hlb_chan/hlb_chan_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers build/hlb_chan/hlb_chan.lef
}
