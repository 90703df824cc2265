# DETOURS ON LATE PATHS
# A gate whose path input and path output both run to one far region, as when a gate in the band
# takes a signal from the register-file column and sends it back there, costs a round trip that
# buffering cannot win back. The gate gets a copy beside the path's source, which drives the path's
# sink alone, and the original keeps its other loads.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc centre_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Cells of a path, each with the pins by which the path enters and leaves it
proc path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isBlock]} continue
    set iterm [$inst findITerm [get_property $pin name]]
    if {![llength $cells] || [lindex $cells end 0] ne $inst} {
      lappend cells [list $inst $iterm $iterm]
    } else {
      lset cells end 2 $iterm
    }
  }
  return $cells
}

# Gates, with source and sink through buffers, that lie over reach um from both while these two lie
# within half the round trip of each other. The gate's other inputs must come from near the source.
proc find_detours {slack_limit reach} {
  set detours {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set cells [path_cells $path_end]
    for {set i 1} {$i < [llength $cells] - 1} {incr i} {
      lassign [lindex $cells $i] gate gate_in
      if {[is_buffer $gate]} continue
      set j [expr {$i - 1}]
      while {$j > 0 && [is_buffer [lindex $cells $j 0]]} { incr j -1 }
      lassign [lindex $cells $j] source - source_out
      set k [expr {$i + 1}]
      while {$k < [llength $cells] - 1 && [is_buffer [lindex $cells $k 0]]} { incr k }
      lassign [lindex $cells $k] sink sink_in
      set gate_at [cell_centre $gate]
      set source_at [cell_centre $source]
      set sink_at [cell_centre $sink]
      set round_trip [expr {[centre_distance $source_at $gate_at] + [centre_distance $gate_at $sink_at]}]
      if {[centre_distance $source_at $gate_at] <= $reach || [centre_distance $gate_at $sink_at] <= $reach
          || [centre_distance $source_at $sink_at] >= $round_trip / 2.0} continue
      set near 1
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $gate_in || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [centre_distance [cell_centre [$driver getInst]] $source_at] > $reach} {
            set near 0
          }
        }
      }
      if {$near} {
        lappend detours [list $gate $gate_in $source $source_out $sink_in]
      }
    }
  }
  return $detours
}

proc copy_detours {detours} {
  set block [ord::get_db_block]
  set copies [dict create]
  foreach detour $detours {
    lassign $detour gate gate_in source source_out sink_in
    set name [$gate getName]
    if {![dict exists $copies $name]} {
      set copy [odb::dbInst_create $block [$gate getMaster] "${name}_near"]
      set net [odb::dbNet_create $block "${name}_near_out"]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          [$copy findITerm $pin] connect $net
        } elseif {$iterm eq $gate_in} {
          [$copy findITerm $pin] connect [$source_out getNet]
        } elseif {[$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set at [cell_centre $source]
      $copy setLocation [expr {round([lindex $at 0] * 1000)}] [expr {round([lindex $at 1] * 1000)}]
      $copy setPlacementStatus PLACED
      dict set copies $name $net
      puts "detour: $name copied beside [$source getName]"
    }
    set net [dict get $copies $name]
    if {[$sink_in getNet] ne $net} {
      $sink_in disconnect
      $sink_in connect $net
      puts "detour: [[$sink_in getInst] getName]/[[$sink_in getMTerm] getName] taken by ${name}_near"
    }
  }
  return [dict size $copies]
}
