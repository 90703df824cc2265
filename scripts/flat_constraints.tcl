set top_sdc constraints/hlb_top_$constraint_mode.sdc
set chan_sdc constraints/hlb_chan_$constraint_mode.sdc
if {[info exists ::env(FLAT_TOP_SDC)]} {
  set top_sdc $::env(FLAT_TOP_SDC)
}
if {[info exists ::env(FLAT_CHAN_SDC)]} {
  set chan_sdc $::env(FLAT_CHAN_SDC)
}
foreach file [list $top_sdc $chan_sdc] {
  if {![file isfile $file]} {
    stop_session inputs "$file is missing"
  }
}
set source [open $chan_sdc]
set chan_lines [split [read $source] "\n"]
close $source
set source [open $top_sdc]
set top_lines [split [read $source] "\n"]
close $source

# MUX PINS
set mux_pins {}
foreach line $chan_lines {
  if {[regexp {^set (div[24])_mux \[get_pins ([^\]\s]+)\]} $line -> name pin]} {
    dict set mux_pins $name $pin
  }
}
if {$constraint_mode eq "func" && [dict size $mux_pins] != 2} {
  stop_session inputs "$chan_sdc names no bypass mux output for div2 and div4"
}

# TOP CONSTRAINTS
# The top's constraints see each partition as a macro. They start the divided clocks at its
# ctl_clk_div2 and ctl_clk_div4 pins, measured through the view's arcs to them, and give the
# paths behind its controller and divided scan pins multicycle paths,
# because its timing view counts them against clk_core. In the flat netlist the divided registers
# are timed against their own clocks, propagated from the clk_core port, so those sections would
# count the latency and the divided period twice and are left out. The divided clocks start at
# the bypass mux outputs that the partition's constraints name, still as one clock over the four
# partitions, since all eight dividers start on one core edge. The partition's clock crossings
# are added. Everything else, ports and derates included, is the top's.
# A section of the top that is about a partition must be one of those known to stand for its
# insides, or the flat constraints can't be trusted.
set macro_sections {"PARTITION VIEWS ON DIVIDED CLOCKS"}
set flat_lines {}
set dropped {}
set skipping 0
foreach line $top_lines {
  if {[regexp {^# ([A-Z][A-Z0-9 ]+)$} $line -> section]} {
    set skipping [expr {$section in $macro_sections}]
    if {$skipping} {
      lappend dropped $section
    } elseif {[string match PARTITION* $section]} {
      stop_session inputs "$top_sdc has a section $section that the flat constraints do not know"
    }
  }
  if {$skipping} continue
  dict for {name pin} $mux_pins {
    set divider [string range $name 3 end]
    regsub -all "(u_chan\[^/\\s\]*)/ctl_clk_div${divider}\\\]" $line "\\1/$pin\]" line
  }
  lappend flat_lines $line
}
if {$constraint_mode eq "func" && "PARTITION VIEWS ON DIVIDED CLOCKS" ni $dropped} {
  stop_session inputs "$top_sdc has no section PARTITION VIEWS ON DIVIDED CLOCKS to leave out"
}

# PORT REFERENCES
# Each level counts its port budgets from the mean clock arrival at the registers behind its ports.
# For the top's ports these are the top's own registers, but in the flat netlist the constraints'
# clock-arrival helper would take its mean over the partitions' registers too, which are four times
# as many, and put the reference at a partition register deep in the partition's tree. The flat
# constraints therefore take the reference among the top's own registers, as the top alone does.
# A clock with no such register (the forwarded clocks) counts from the clock itself, as in the top.
proc interface_reference {clock_name} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock_name]
  }
  set_propagated_clock [all_clocks]
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match u_chan* [get_full_name $cell]] || [get_property $cell is_clock_gate]
        || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {$clocks ne [list $clock_name]} continue
    lappend sinks [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}] $pin]
  }
  if {![llength $sinks]} {
    return [list -clock $clock_name]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
  set ranked [lsort -real -index 0 [lmap sink $sinks { list [expr {abs([lindex $sink 0] - $mean)}] [lindex $sink 1] }]]
  set pin [lindex $ranked 0 1]
  puts [format "flat reference %s: %s at %.1f ps, mean of %d top registers %.1f ps" $clock_name \
    [get_full_name $pin] [expr {$mean + [lindex $ranked 0 0]}] [llength $sinks] $mean]
  list -clock $clock_name -reference_pin $pin
}
set flat_lines [lmap line $flat_lines { regsub -all {\[at_mean_arrival } $line {[interface_reference } }]

# Only the mux outputs may be named inside a partition.
set mux_names [lmap pin [dict values $mux_pins] { string map {. \\.} $pin }]
set number 0
foreach line $flat_lines {
  incr number
  set rest [regsub -all "u_chan\[^/\\s\]*/([join $mux_names |])" $line {}]
  if {[string first u_chan [regsub {#.*} $rest {}]] >= 0} {
    stop_session inputs "flat constraints line $number still names a partition pin: [string trim $line]"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} [regsub {#.*} $line {}]]} {
    stop_session inputs "flat constraints line $number takes a reference that the flat constraints do not replace"
  }
  if {[regexp {^\s*set_clock_latency} $line]} {
    stop_session inputs "flat constraints line $number sets a clock latency, which the flat run propagates"
  }
}

# PARTITION CROSSINGS
# Each partition's handshake exceptions come over whole with the registers that they name, which
# in the flat netlist are those of every partition and the top. The top's own may cover the same
# paths in shift, with the same bound.
set crossings {}
set section ""
foreach line $chan_lines {
  if {[regexp {^# ([A-Z][A-Z0-9 ]+)$} $line -> section]} continue
  if {$section eq "CONFIGURATION CROSSINGS" && [string trim $line] ne "" && ![string match #* $line]} {
    lappend crossings $line
  }
}
if {![llength [lsearch -all -regexp $crossings {^set_(max_delay|false_path)\M}]]} {
  stop_session inputs "$chan_sdc has no exceptions under CONFIGURATION CROSSINGS"
}
lappend flat_lines "" "# PARTITION CROSSINGS" \
  "# Each partition's own clock crossings, with the reasons given in its constraints" {*}$crossings

# An exception from or to a clock takes in that clock's ports as well as the handshake registers.
set number 0
foreach line $flat_lines {
  incr number
  if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M.*-(rise_|fall_)?(from|to) \[get_clocks } $line]} {
    stop_session inputs "flat constraints line $number gives a clock as an end of an exception: [string trim $line]"
  }
}

set sdc $timing_out/flat_$timing_mode.sdc
set target [open $sdc w]
puts $target "# Generated by scripts/flat_constraints.tcl from $top_sdc and $chan_sdc"
puts $target [join $flat_lines "\n"]
close $target
