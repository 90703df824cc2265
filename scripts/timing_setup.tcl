proc stop_session {rule text} {
  puts "FAIL $rule: $text"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_session inputs "$name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set path [required_env $name]
  if {![file isfile $path] || [file size $path] == 0} {
    stop_session inputs "$name: $path is missing or empty"
  }
  return $path
}

# SESSION
set platform_dir [required_env PLATFORM_DIR]
set timing_level [required_env TIMING_LEVEL]
set timing_corner [required_env TIMING_CORNER]
set timing_mode [required_env TIMING_MODE]
set timing_out [required_env TIMING_OUT]
set clock_tree_built [expr {[info exists ::env(TIMING_IDEAL_CLOCKS)] && $::env(TIMING_IDEAL_CLOCKS) eq "1" ? 0 : 1}]
if {$timing_level ni {flat hlb_chan hlb_top}} {
  stop_session inputs "TIMING_LEVEL $timing_level is none of flat, hlb_chan, hlb_top"
}
if {$timing_corner ni {slow fast}} {
  stop_session inputs "TIMING_CORNER $timing_corner is neither slow nor fast"
}
if {$timing_mode ni {func shift capture}} {
  stop_session inputs "TIMING_MODE $timing_mode is none of func, shift, capture"
}
# Scan capture runs on the shift constraints with scan_en low, so that every functional path between
# clk_core and the bypassed divided domains is timed for hold.
set constraint_mode [expr {$timing_mode eq "capture" ? "shift" : $timing_mode}]
file mkdir $timing_out

# LIBRARIES
# The NLDM sets of the platform's own corner lists. The register file has a typical view only, and
# the top's constraints derate it by the kit's own spread from TT to SS and FF, so that view serves
# both corners.
set corner_tag [dict get {slow SS fast FF} $timing_corner]
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT SLVT LVT} {
  dict for {group date} $library_dates {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      stop_session inputs "no single $group $vt $corner_tag library in $platform_dir/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
switch $timing_level {
  flat {
    set netlists [list [required_file TOP_NETLIST] [required_file CHAN_NETLIST]]
    set design hlb_top
  }
  hlb_chan {
    set netlists [list [required_file CHAN_NETLIST]]
    set design hlb_chan
  }
  hlb_top {
    read_liberty [required_file CHAN_VIEW]
    set netlists [list [required_file TOP_NETLIST]]
    set design hlb_top
  }
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    stop_session inputs "$netlist does not read: $message"
  }
}
if {[catch {link_design $design} message] || $message eq "0"} {
  stop_session inputs "$design does not link: $message"
}

# Taps, fillers and decaps have no timing view and stay empty; any other cell without one fails.
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $master]} {
    dict lappend empty $master [get_full_name $cell]
  }
}
if {[dict size $empty]} {
  set names [lmap {master cells} $empty { format "%s (%d, such as %s)" $master [llength $cells] [lindex $cells 0] }]
  stop_session inputs "unlinked instances: [join $names {; }]"
}
if {$timing_level eq "flat"} {
  foreach q {0 1 2 3} {
    set partition [get_cells -quiet u_chan$q]
    if {![llength $partition] || ![get_property $partition is_hierarchical]} {
      stop_session inputs "u_chan$q is not linked to the partition netlist"
    }
    set count [llength [get_cells -quiet u_chan$q/*]]
    if {$count < 1000} {
      stop_session inputs "u_chan$q holds only $count instances"
    }
  }
}

# PARASITICS
# The top's file covers its own nets up to the partition pins, and each copy of the partition
# takes the partition's file under its instance name.
switch $timing_level {
  flat {
    set spef_files [list [required_file TOP_SPEF] {}]
    set chan_spef [required_file CHAN_SPEF]
    foreach q {0 1 2 3} {
      lappend spef_files $chan_spef u_chan$q
    }
  }
  hlb_chan { set spef_files [list [required_file CHAN_SPEF] {}] }
  hlb_top { set spef_files [list [required_file TOP_SPEF] {}] }
}
foreach {spef path} $spef_files {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $spef} message]} {
    stop_session inputs "$spef does not read: $message"
  }
}

# A driver without parasitics is allowed only where nothing reads its net or it is a tie cell.
source scripts/unannotated.tcl
if {[catch {unannotated_drivers} annotation]} {
  stop_session inputs $annotation
}
lassign $annotation missing listed unloaded tied
if {$listed != $unloaded + $tied} {
  stop_session inputs "the parasitic annotation report lists $listed drivers, not $unloaded and $tied"
}
if {[llength $missing]} {
  stop_session inputs "[llength $missing] driven nets lack parasitics, such as [join [lrange $missing 0 4] {, }]"
}

# CONSTRAINTS
if {$timing_level eq "flat"} {
  source scripts/flat_constraints.tcl
} else {
  set sdc constraints/${timing_level}_$constraint_mode.sdc
}
if {[catch {read_sdc $sdc} message]} {
  stop_session inputs "$sdc does not read: $message"
}
if {$timing_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
