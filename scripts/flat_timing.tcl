source scripts/timing_setup.tcl

# CONSTRAINT GAPS
# Only the forwarded clock ports may stay unconstrained, because they carry clocks, not data.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
# The first timing update prints the timer's own warnings into the log, outside the captured text.
report_worst_slack -max
# The bypass muxes put each divider flop beside clk_core, which the clock gating check would list,
# but case analysis picks the input in both modes, so that check is left out.
with_output_to_variable gaps {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
}
set problems {}
set kind ""
set unlisted {}
foreach line [split $gaps "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    lappend unlisted $kind
    continue
  }
  set unlisted [lsearch -all -inline -exact -not $unlisted $kind]
  set name [string trim $line]
  if {[regexp {unconstrained endpoint|missing set_output_delay} $kind] && $name in $clock_sources} continue
  # An input that nothing reads (an ignored header bit) is listed as an endpoint of its own.
  if {[regexp {unconstrained endpoint} $kind] && [llength [get_ports -quiet $name]]
      && [get_property [get_ports $name] direction] eq "input"
      && [llength [get_fanout -from [get_ports $name] -pin_levels 1]] < 2} continue
  if {$kind eq ""} {
    lappend problems "unread line of check_setup: $name"
  } else {
    lappend problems "$kind $name"
  }
}
foreach kind $unlisted {
  lappend problems "$kind (nothing listed)"
}
if {[llength $problems]} {
  stop_session constraints "[llength $problems] gaps, such as [join [lrange $problems 0 5] {; }]"
}

# PATH GROUPS
# One group per launch and capture clock, so that one search finds the worst path of every pair.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach launch $clock_names {
  foreach capture $clock_names {
    group_path -name "$launch>$capture" -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# WORST PATHS
# A path without a capture clock (a maximum delay that ends where case analysis stops it) falls
# into one of the timer's own groups, which are searched again in full. Its capture clock is "none".
set rows {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set other_groups {}
  foreach end $ends {
    set group [$end path_group_name]
    if {[string first > $group] < 0 && $group ni $other_groups} {
      lappend other_groups $group
    }
  }
  foreach group $other_groups {
    lappend ends {*}[find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set launch [$end startpoint_clock]
    set launch [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
    set capture [$end endpoint_clock]
    if {$capture eq "NULL"} {
      set capture [$end target_clk]
    }
    set capture [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $worst $launch $capture] && [lindex [dict get $worst $launch $capture] 0] <= $slack} continue
    if {[catch {get_full_name [get_property $end startpoint]} startpoint]} {
      set startpoint none
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    dict set worst $launch $capture [list $slack [$end check_role] $startpoint $endpoint]
  }
  dict for {launch captures} $worst {
    dict for {capture found} $captures {
      lassign $found slack role startpoint endpoint
      lappend rows [list $launch $capture $check [format %.1f $slack] $role $startpoint $endpoint]
    }
  }
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1 \
    > $timing_out/paths_${timing_mode}_${timing_corner}_$check.rpt
}

# TABLE OF THIS SESSION
set table $timing_out/pairs_${timing_mode}_$timing_corner.csv
set target [open $table.new w]
puts $target "# mode $timing_mode, corner $timing_corner, clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"
foreach name {TOP_NETLIST CHAN_NETLIST TOP_SPEF CHAN_SPEF} {
  puts $target "# [string tolower $name] [file normalize $::env($name)]"
}
puts $target "launch_clock,capture_clock,check,slack_ps,role,startpoint,endpoint"
foreach row [lsort $rows] {
  puts $target [join $row ,]
}
puts $target "# end"
close $target
file rename -force $table.new $table
puts "PASS session: [llength $rows] clock pair checks in $table"
