source scripts/timing_setup.tcl
set own_spef [required_file OWN_SPEF]
set out_csv [required_env SLACKS_OUT]

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

proc unannotated_count {} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    stop_session inputs "the parasitic annotation report has no count of unannotated drivers"
  }
  return $count
}

# SIGN-OFF PARASITICS
set signoff_unannotated [unannotated_count]
set signoff_slacks [endpoint_slacks]
if {[dict size $signoff_slacks] == 0} {
  stop_session inputs "no timing endpoints"
}

# OWN EXTRACTION
# Every net of the sign-off file is named in the own file too, so reading it replaces each one.
if {[catch {read_spef $own_spef} message]} {
  stop_session inputs "$own_spef does not read: $message"
}
set own_unannotated [unannotated_count]
if {$own_unannotated > $signoff_unannotated} {
  stop_session inputs "$own_spef leaves $own_unannotated drivers unannotated, the sign-off file $signoff_unannotated"
}
set own_slacks [endpoint_slacks]

# TABLE
# Slacks in ps; a check that does not time an endpoint reads "untimed".
set out [open $out_csv.new w]
puts $out "endpoint,setup_signoff,hold_signoff,setup_own,hold_own"
set rows 0
dict for {endpoint pair} $signoff_slacks {
  if {![dict exists $own_slacks $endpoint]} {
    stop_session inputs "endpoint $endpoint is missing on the own extraction"
  }
  set values [concat $pair [dict get $own_slacks $endpoint]]
  puts $out [join [concat [list "\"$endpoint\""] [lmap value $values { if {abs($value) > 1e20} { string cat untimed } else { format %.2f $value } }]] ,]
  incr rows
}
close $out
file rename -force $out_csv.new $out_csv
puts "extraction_slacks: $rows endpoints, $timing_level $timing_mode $timing_corner -> $out_csv"
