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
  return top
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
foreach domain [dict keys $latencies] {
  set by_scope {}
  dict for {name time} [dict get $latencies $domain] {
    dict lappend by_scope [scope_of $name] [list $time $name]
  }
  set all [lsort -real -index 0 [concat {*}[dict values $by_scope]]]
  lassign [lindex $all 0] low low_name
  lassign [lindex $all end] high high_name
  if {[dict exists $insertion_limits $domain]} {
    set limit [dict get $insertion_limits $domain]
    judge insertion_$domain [expr {$high <= $limit}] \
      [format "%.1f ps against %d at %s (least %.1f ps)" $high $limit $high_name $low]
  } else {
    puts [format "INFO insertion_%s: %.1f ps at %s (least %.1f ps)" $domain $high $high_name $low]
  }
  set limit [expr {$timing_level eq "hlb_chan" ? $partition_skew_limit : $block_skew_limit}]
  judge skew_$domain [expr {$high - $low <= $limit}] \
    [format "%.1f ps against %d, %s to %s" [expr {$high - $low}] $limit $low_name $high_name]
  if {$timing_level eq "flat"} {
    dict for {scope sinks} $by_scope {
      if {$scope eq "top"} continue
      set sinks [lsort -real -index 0 $sinks]
      lassign [lindex $sinks 0] low low_name
      lassign [lindex $sinks end] high high_name
      judge skew_${domain}_$scope [expr {$high - $low <= $partition_skew_limit}] \
        [format "%.1f ps against %d, %s to %s" [expr {$high - $low}] $partition_skew_limit $low_name $high_name]
    }
  }
}

# CROSSING PAIRS
# Every register pair on a worst setup or hold path between clk_core and a divided clock, with the
# capture latency less the launch latency. Paths from ports have no launch register and are skipped.
if {$timing_level ne "hlb_top"} {
  foreach {from to expected} {clk_core clk_div2 1 clk_div2 clk_core 1 clk_core clk_div4 1 clk_div4 clk_core 0} {
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} continue
    set pairs {}
    foreach delay {max min} {
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[catch {get_property $end startpoint} start] || [get_property $start is_port]} continue
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port]} continue
        set launch [register_clock [get_property $start instance]]
        set capture [register_clock [get_property $endpoint instance]]
        if {$launch eq "" || $capture eq ""} continue
        dict set pairs "[get_full_name $launch] [get_full_name $capture]" [expr {[latency $capture] - [latency $launch]}]
      }
    }
    set worst 0.0
    set worst_pair "none"
    dict for {pair skew} $pairs {
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_pair $pair
      }
    }
    if {![dict size $pairs] && !$expected} {
      puts "INFO crossing_${from}_$to: no register pairs"
      continue
    }
    judge crossing_${from}_$to [expr {[dict size $pairs] > 0 && abs($worst) <= $crossing_skew_limit}] \
      [format "%d register pairs, worst %.1f ps against %d (%s)" [dict size $pairs] $worst $crossing_skew_limit \
         [join $worst_pair " to "]]
  }
}

# REPORT
set target [open $timing_out/clock_tree_${timing_level}_$timing_corner.txt w]
puts $target [join $report_lines "\n"]
close $target
exit [expr {$failures ? 1 : 0}]
