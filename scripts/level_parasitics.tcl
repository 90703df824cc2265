proc stop_session {text} {
  puts "FAIL parasitics: $text"
  exit 1
}

foreach name {PLATFORM_DIR LEVEL DEF PARASITICS OUT_NETLIST OUT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_session "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set def $::env(DEF)
set method $::env(PARASITICS)
if {$method ni {extract placement}} {
  stop_session "PARASITICS $method is neither extract nor placement"
}
if {![file isfile $def]} {
  stop_session "$def is missing"
}

# LIBRARIES
foreach vt {RVT SLVT LVT} {
  dict for {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R SL L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {$level eq "hlb_top"} {
  foreach name {CHAN_LEF CHAN_VIEW} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      stop_session "$name is not set or missing"
    }
  }
  read_liberty $::env(CHAN_VIEW)
  read_lef $::env(CHAN_LEF)
}

# DESIGN
if {[catch {read_def $def} message]} {
  stop_session "$def does not read: $message"
}
source $platform_dir/setRC.tcl
file mkdir [file dirname $::env(OUT_NETLIST)] [file dirname $::env(OUT_SPEF)]
write_verilog $::env(OUT_NETLIST)

# PARASITICS
if {$method eq "extract"} {
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    stop_session "extraction of $def failed: $message"
  }
  write_spef $::env(OUT_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
}
if {![file isfile $::env(OUT_SPEF)] || [file size $::env(OUT_SPEF)] == 0} {
  stop_session "no parasitics written to $::env(OUT_SPEF)"
}
