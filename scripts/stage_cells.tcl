proc stop_dump {text} {
  puts "FAIL stage_cells: $text"
  exit 1
}

foreach name {STAGE_DB STAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_dump "$name is not set"
  }
}
set database $::env(STAGE_DB)
if {![file isfile $database] || [file size $database] == 0} {
  stop_dump "$database is missing or empty"
}
if {[catch {read_db $database} message]} {
  stop_dump "$database does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop_dump "$database holds no placed design"
}

# INSTANCES
# One line a cell: name, master, and the pins that its outputs drive (instance/pin, or the port).
set out [open $::env(STAGE_OUT).new w]
puts $out "# [$block getName] $database"
foreach inst [$block getInsts] {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
  }
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [join $loads " "]] "\t"]
}
close $out
file rename -force $::env(STAGE_OUT).new $::env(STAGE_OUT)
puts "stage_cells: [llength [$block getInsts]] instances of [$block getName] -> $::env(STAGE_OUT)"
