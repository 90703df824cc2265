# UNANNOTATED DRIVERS
# A driver without parasitics is allowed only where nothing reads its net or it is a tie cell. Returns
# the pins that break this, the number of drivers the report listed and its two counts, or an error
# where the report gives no counts.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
  if {[llength $counts] != 4} {
    error "the parasitic annotation report has no count of unannotated drivers"
  }
  set listed 0
  set missing {}
  foreach line [split $annotation "\n"] {
    set words [split [string trim $line]]
    if {[llength $words] != 1 || [lindex $words 0] eq "" || [string match Found* $line]} continue
    incr listed
    set pin [get_pins -quiet [lindex $words 0]]
    if {![llength $pin]} {
      set pin [get_ports -quiet [lindex $words 0]]
    }
    if {![llength $pin]} {
      lappend missing "[lindex $words 0] (not found)"
      continue
    }
    if {[get_property $pin is_port]} {
      set loads [lrange [get_fanout -from $pin -pin_levels 1] 1 end]
    } else {
      set driver [get_property $pin instance]
      if {[string match TIE* [get_property $driver ref_name]]} continue
      set loads [lmap load [get_fanout -from $pin -pin_levels 1] {
        expr {[get_property $load is_port] || [get_property $load instance] ne $driver ? $load : [continue]}
      }]
    }
    if {![llength $loads]} continue
    lappend missing [get_full_name $pin]
  }
  return [list $missing $listed [lindex $counts 1] [lindex $counts 3]]
}
