set options [dict merge {blackbox {} threads 8} $argv]
foreach key {top out reports sdc files} {
  if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options top]
set reports [dict get $options reports]
file mkdir $reports
set_thread_count [dict get $options threads]

# LIBRARIES
# RVT comes first, so it sets the time unit and gives the registers. SLVT and LVT are there for the
# critical paths, and the register file's Liberty (in ns) is read last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, the scan flops are left to scan insertion, and the
# platform bars the weak *xp* and *x1p* sizes. ICGx1 stays free for the clock gate wrapper.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *SDF* *x1p*_ASAP7* *xp*_ASAP7* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}

# RULES
# Keep every register of the RTL with its own name and polarity, so that the sign-off checks
# against the RTL and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {[dict get $options blackbox] ne ""} {
  read_rtl -blackbox [dict get $options blackbox]
}
read_slang -top $top {*}[dict get $options files]
link_design $top
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
# The optional stages folder guides the equivalence proof and leaves the netlist as it is.
set stages {}
if {[dict exists $options stages]} {
  set stages [list -stages [dict get $options stages]]
}
synthesize {*}$stages

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -to [get_clocks $name] -format end > $reports/synth_slack_$name.txt
}

write_netlist [dict get $options out]
