source scripts/timing_setup.tcl

# LIMITS
set insertion_limits {clk_core 650 clk_div2 765 clk_div4 765}
set partition_skew_limit 60
set block_skew_limit 120
set crossing_skew_limit 120
# The top alone has no divided registers: they all sit in the partitions, which it reads as views.
set domains [expr {$timing_level eq "hlb_top" ? {clk_core clk_cfg} : {clk_core clk_div2 clk_div4 clk_cfg}}]

# OPEN ITEMS
set prefix [dict get {flat hlb_top_flat_clock_ hlb_chan hlb_chan_clock_ hlb_top hlb_top_clock_} $timing_level]
set open_rules {}
if {[info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
  set source [open [required_file CLOCK_PENDING]]
  foreach line [split [read $source] "\n"] {
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string match ${prefix}* $key]} {
      lappend open_rules [string range $key [string length $prefix] end]
    }
  }
  close $source
}

set report_lines {}
set failures 0
proc judge {rule passed text} {
  global open_rules report_lines failures timing_corner
  # A rule listed as open must still fail; once it passes, its row has to go. A row may name one
  # corner (RULE_slow), where a figure misses only there.
  if {$rule in $open_rules || "${rule}_$timing_corner" in $open_rules} {
    if {$passed} {
      set line "FAIL $rule: listed as open but passes, remove its row: $text"
      incr failures
    } else {
      set line "OPEN $rule: $text"
    }
  } else {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $rule: $text"
    if {!$passed} {
      incr failures
    }
  }
  puts $line
  lappend report_lines $line
}

proc note {text} {
  global report_lines
  puts "INFO $text"
  lappend report_lines "INFO $text"
}

if {$timing_mode ne "func"} {
  stop_session inputs "the clock tree limits are for functional mode"
}
if {!$clock_tree_built} {
  judge tree 0 "clocks are ideal, so no latency can be measured"
  exit 1
}

# TREE ELEMENTS
# The divider flops feed the bypass muxes, so like the clock gates they belong to the clocks'
# paths, not to their sinks.
set tree_cells {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    foreach pin [get_fanin -to $source -startpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        dict set tree_cells [get_full_name [get_property $pin instance]] 1
      }
    }
  }
}

# SINK LATENCIES
# Each sink's latency is the middle of its early and late rising arrival, as the derates spread them.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc register_clock {instance} {
  set pins [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
  expr {[llength $pins] == 1 ? $pins : ""}
}

proc scope_of {name} {
  if {[regexp {^(u_chan[0-3])/} $name -> scope]} {
    return $scope
  }
  expr {$::timing_level eq "hlb_chan" ? "partition" : "top"}
}

# The timer counts a generated clock's registers as its master's too, so each sink is put under
# the one clock that reaches its pin.
set latencies {}
set unclear {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate] || [dict exists $tree_cells [get_full_name $cell]]} continue
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks] != 1} {
    lappend unclear "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  dict set latencies [lindex $clocks 0] [get_full_name $pin] [latency $pin]
}
judge sinks [expr {![llength $unclear]}] [expr {[llength $unclear]
  ? "[llength $unclear] register clock pins without exactly one clock, such as [join [lrange $unclear 0 2] {, }]"
  : "clock gates and [dict size $tree_cells] divider flops left out"}]
foreach domain $domains {
  set count [expr {[dict exists $latencies $domain] ? [dict size [dict get $latencies $domain]] : 0}]
  judge sinks_$domain [expr {$count > 0}] "$count sinks"
}
foreach domain [dict keys $latencies] {
  if {$domain ni $domains} {
    dict unset latencies $domain
  }
}

# INSERTION AND SKEW
# Each scope is one partition or the top's own registers, so that the flat run shows where a
# domain's spread comes from.
proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set total 0.0
  foreach sink $sorted {
    set total [expr {$total + [lindex $sink 0]}]
  }
  list {*}[lindex $sorted 0] {*}[lindex $sorted end] [expr {$total / [llength $sorted]}]
}

set means {}
foreach domain [dict keys $latencies] {
  set by_scope {}
  dict for {name time} [dict get $latencies $domain] {
    dict lappend by_scope [scope_of $name] [list $time $name]
  }
  lassign [spread [concat {*}[dict values $by_scope]]] low low_name high high_name mean
  dict set means $domain all $mean
  if {[dict exists $insertion_limits $domain]} {
    set limit [dict get $insertion_limits $domain]
    judge insertion_$domain [expr {$high <= $limit}] \
      [format "%.1f ps against %d at %s (least %.1f ps, mean %.1f ps)" $high $limit $high_name $low $mean]
  } else {
    note [format "insertion_%s: %.1f ps at %s (least %.1f ps, mean %.1f ps)" $domain $high $high_name $low $mean]
  }
  set limit [expr {$timing_level eq "hlb_chan" ? $partition_skew_limit : $block_skew_limit}]
  judge skew_$domain [expr {$high - $low <= $limit}] \
    [format "%.1f ps against %d, %s to %s" [expr {$high - $low}] $limit $low_name $high_name]
  foreach scope [lsort [dict keys $by_scope]] {
    lassign [spread [dict get $by_scope $scope]] low low_name high high_name mean
    dict set means $domain $scope $mean
    note [format "insertion_%s_%s: %.1f to %.1f ps, mean %.1f ps, %d sinks" $domain $scope $low $high $mean \
      [llength [dict get $by_scope $scope]]]
    if {$timing_level eq "flat" && $scope ne "top"} {
      judge skew_${domain}_$scope [expr {$high - $low <= $partition_skew_limit}] \
        [format "%.1f ps against %d, %s to %s" [expr {$high - $low}] $partition_skew_limit $low_name $high_name]
    }
  }
}

# Where the divided trees land against the core tree, in each scope that has both
foreach domain {clk_div2 clk_div4} {
  if {![dict exists $means $domain] || ![dict exists $means clk_core]} continue
  dict for {scope mean} [dict get $means $domain] {
    if {$scope eq "all" || ![dict exists $means clk_core $scope]} continue
    note [format "balance_%s_%s: mean %.1f ps after clk_core's" $domain $scope \
      [expr {$mean - [dict get $means clk_core $scope]}]]
  }
}

# CROSSING PAIRS
# Every crossing endpoint between clk_core and a divided clock, with every register behind it on
# the launch clock, found by walking the timer's enabled arcs back from the endpoint. A pair's skew
# is the capture latency less the launch latency. Ports, clock gates and the divider flops are no
# sinks and are left out.
set sink_domain {}
set sink_latency {}
dict for {domain pins} $latencies {
  dict for {name time} $pins {
    dict set sink_domain $name $domain
    dict set sink_latency $name $time
  }
}
# The status registers feed only clk_div2 logic, so clk_div4 to clk_core may have no pairs.
if {$timing_level ne "hlb_top"} {
  foreach {from to expected} {clk_core clk_div2 1 clk_div2 clk_core 1 clk_core clk_div4 1 clk_div4 clk_core 0} {
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
      judge crossing_${from}_$to 0 "the clock $from or $to is missing"
      continue
    }
    set endpoints {}
    foreach delay {max min} {
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port]} continue
        dict set endpoints [get_full_name $endpoint] $endpoint
      }
    }
    set pairs 0
    set skipped 0
    set worst 0.0
    set worst_pair "none"
    dict for {endpoint_name endpoint} $endpoints {
      set capture [register_clock [get_property $endpoint instance]]
      if {$capture eq "" || ![dict exists $sink_domain [get_full_name $capture]]} {
        incr skipped
        continue
      }
      set capture_name [get_full_name $capture]
      if {[dict get $sink_domain $capture_name] ne $to} {
        incr skipped
        continue
      }
      foreach start [get_fanin -to $endpoint -startpoints_only -trace_arcs enabled] {
        if {[get_property $start is_port]} continue
        set launch_name [get_full_name $start]
        if {![dict exists $sink_domain $launch_name] || [dict get $sink_domain $launch_name] ne $from} continue
        set skew [expr {[dict get $sink_latency $capture_name] - [dict get $sink_latency $launch_name]}]
        incr pairs
        if {abs($skew) > abs($worst)} {
          set worst $skew
          set worst_pair "$launch_name to $capture_name"
        }
      }
    }
    if {!$pairs && !$expected} {
      note "crossing_${from}_$to: no register pairs"
      continue
    }
    judge crossing_${from}_$to [expr {$pairs > 0 && abs($worst) <= $crossing_skew_limit}] \
      [format "%d register pairs at %d endpoints, worst %.1f ps against %d (%s)" $pairs [dict size $endpoints] \
         $worst $crossing_skew_limit $worst_pair]
    if {$skipped} {
      note "crossing_${from}_$to: $skipped endpoints on no $to register sink"
    }
  }
}

# REPORT
set target [open $timing_out/clock_tree_${timing_level}_$timing_corner.txt w]
puts $target [join $report_lines "\n"]
close $target
exit [expr {$failures ? 1 : 0}]
