# FUNCTIONAL EDITS ON A ROUTED DATABASE
# The generated patch calls eco_register, eco_gate and eco_connect in that order. A reference to a
# signal is {pin INSTANCE PIN}, {port NAME} or {const 0|1}.
set eco_block [ord::get_db_block]
set eco_new_insts {}
set eco_registers [dict create]
set eco_ties 0

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The database keeps a netlist's hierarchical names with their brackets escaped, and so must a new
# cell or net, or the netlist, the parasitics and the DEF name it differently.
proc eco_escape {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_create {master_name name} {
  set name [eco_escape $name]
  set inst [odb::dbInst_create $::eco_block [eco_master $master_name] $name]
  if {$inst == "NULL"} {
    error "eco: instance $name could not be created"
  }
  lappend ::eco_new_insts $inst
  return $inst
}

proc eco_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::eco_block [eco_escape "[$inst getName]_$pin"]]
    $iterm connect $net
  }
  return $net
}

# An input port is taken after its port buffer, where it has one
proc eco_port_net {name} {
  set bterm [$::eco_block findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_reference {reference} {
  lassign $reference kind first second
  switch -- $kind {
    pin { return [eco_output_net [eco_inst $first] $second] }
    port { return [eco_port_net $first] }
    const {
      set name "eco_tie_$::eco_ties"
      incr ::eco_ties
      set inst [eco_create [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $name]
      return [eco_output_net $inst [expr {$first ? "H" : "L"}]]
    }
  }
  error "eco: reference $reference not understood"
}

proc eco_gate {name master connections} {
  set inst [eco_create $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_reference $reference]
  }
}

# New flops are scan flops: a plain flop becomes SDFHx1, and a flop with clears keeps them and gets
# a scan mux on D, as at scan insertion. Clocks, clears, scan enable and chain follow once they are
# placed.
proc eco_register {name kind candidates} {
  if {$kind eq "plain"} {
    eco_create SDFHx1_ASAP7_75t_R $name
  } else {
    set flop [eco_create DFFASRHQNx1_ASAP7_75t_R $name]
    set mux [eco_create AO22x1_ASAP7_75t_R "${name}_scan_mux"]
    set data [odb::dbNet_create $::eco_block [eco_escape "${name}_scan_d"]]
    [$mux findITerm Y] connect $data
    [$flop findITerm D] connect $data
  }
  dict set ::eco_registers $name $candidates
}

# The functional input of a reset flop is its scan mux's A1
proc eco_connect {name pin reference} {
  set inst [eco_inst $name]
  set mux [$::eco_block findInst "${name}_scan_mux"]
  if {$pin eq "D" && $mux != "NULL"} {
    set iterm [$mux findITerm A1]
  } else {
    set iterm [$inst findITerm $pin]
  }
  set net [eco_reference $reference]
  $iterm disconnect
  $iterm connect $net
}

# DEAD GATES
# A cell with outputs none of which has a load goes, and so do the nets that it leaves empty,
# until none is left. Tie cells count as gates; cells without outputs (taps, fill) stay.
proc eco_sweep {} {
  set removed {}
  while {1} {
    set dead {}
    foreach inst [$::eco_block getInsts] {
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net == "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
          set loaded 1
          break
        }
      }
      if {$outputs && !$loaded} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  set ::eco_new_insts [lmap inst $::eco_new_insts {
    if {[$::eco_block findInst [$inst getName]] == "NULL"} { continue }
    set inst
  }]
  return $removed
}

# FIRST PLACES
# Each new cell goes to the mean of the placed cells on its nets, over a few passes so that a
# chain of new cells follows its placed ends. Nets of more than 40 pins (the count, the clocks)
# say little about where a cell belongs and are left out, unless a cell has no other.
proc eco_first_places {} {
  set todo $::eco_new_insts
  for {set pass 0} {$pass < 40 && [llength $todo]} {incr pass} {
    set largest [expr {$pass < 20 ? 40 : 1000000}]
    set left {}
    set placed_now {}
    foreach inst $todo {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $largest} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} {
            continue
          }
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        lappend placed_now [list $inst [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      } else {
        lappend left $inst
      }
    }
    foreach item $placed_now {
      lassign $item inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set todo $left
  }
  if {[llength $todo]} {
    error "eco: [llength $todo] new cells have no placed neighbour, first [[lindex $todo 0] getName]"
  }
}

# CLOCK AND CHAIN OF THE NEW FLOPS
# Each new flop takes the clock net of the nearest existing flop on its clock, as the new netlist
# gives it, and goes into the scan chain right after the nearest such flop whose output feeds one
# scan input directly, with that flop's scan enable net.
proc eco_scan_load {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net == "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDFH* [[$other getMaster] getName]]) ||
        ($pin eq "B1" && [string match *_scan_mux [$other getName]])} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_clock_and_chain {} {
  set stitched 0
  dict for {name candidates} $::eco_registers {
    set flop [eco_inst $name]
    set mux [$::eco_block findInst "${name}_scan_mux"]
    set ranked [lsort -integer -index 0 [lmap candidate $candidates {
      set inst [eco_inst $candidate]
      list [eco_distance $flop $inst] $inst
    }]]
    set nearest [lindex $ranked 0 1]
    set pins [expr {$mux == "NULL" ? {CLK} : {CLK RESETN SETN}}]
    foreach pin $pins {
      [$flop findITerm $pin] connect [[$nearest findITerm $pin] getNet]
    }

    set partner ""
    foreach item $ranked {
      set inst [lindex $item 1]
      set partner_mux [$::eco_block findInst "[$inst getName]_scan_mux"]
      if {[string match SDFH* [[$inst getMaster] getName]] || $partner_mux != "NULL"} {
        set load [eco_scan_load $inst]
        if {$load ne ""} {
          set partner $inst
          break
        }
      }
    }
    if {$partner eq ""} {
      error "eco: no chain position for $name"
    }
    if {$partner_mux == "NULL"} {
      set enable [[$partner findITerm SE] getNet]
    } else {
      set enable [[$partner_mux findITerm B2] getNet]
    }
    set partner_out [[$partner findITerm QN] getNet]
    $load disconnect
    $load connect [eco_output_net $flop QN]
    if {$mux == "NULL"} {
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $partner_out
    } else {
      # The mux's inverted enable comes from a reset flop's mux nearby
      set enable_n ""
      foreach item $ranked {
        set other [$::eco_block findInst "[[lindex $item 1] getName]_scan_mux"]
        if {$other != "NULL" && [[$other findITerm B2] getNet] eq $enable} {
          set enable_n [[$other findITerm A2] getNet]
          break
        }
      }
      foreach item $ranked {
        set other [$::eco_block findInst "[[lindex $item 1] getName]_scan_mux"]
        if {$enable_n eq "" && $other != "NULL"} {
          set enable_n [[$other findITerm A2] getNet]
        }
      }
      if {$enable_n eq ""} {
        error "eco: no inverted scan enable near $name"
      }
      [$mux findITerm A2] connect $enable_n
      [$mux findITerm B2] connect $enable
      [$mux findITerm B1] connect $partner_out
    }
    incr stitched
  }
  puts "eco: [dict size $::eco_registers] new flops clocked and stitched after $stitched chain members"
}
