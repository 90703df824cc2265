# EDITS ON A ROUTED LAYOUT
# A net whose pins change, or whose cells move or are resized, keeps its old wire, which then shorts to the new
# connection or misses the moved pin. Before an edit the connections are noted, and after it every
# net that differs loses its wire, so that the router takes it again.
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc unroute_changed_nets {before} {
  set after [net_connections]
  set count 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "net edits: [dict size $after] nets, $count changed nets unrouted"
  return $count
}
