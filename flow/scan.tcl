# Scan insertion by database edits: swap after the floorplan, stitch by location after global placement.
# Flops whose names match scan_exclude stay off the chains (synchronizers, divider, phase counter).

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [scan_net $block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# Plain flops become SDFHx1. Reset flops keep DFFASRHQNx1 and get an AO22x1 scan mux on D.
# The scan input is tied to the flop's own output until the chains are stitched.
proc scan_swap {patterns} {
  set db [ord::get_db]
  set block [[$db getChip] getBlock]
  set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
  set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
  set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

  set enable [scan_port_net $block scan_en]
  set enable_n [scan_net $block scan_en_n]
  set inverter [odb::dbInst_create $block $inverter_master scan_en_inverter]
  [$inverter findITerm A] connect $enable
  [$inverter findITerm Y] connect $enable_n

  set swapped 0
  set muxed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[scan_excluded $name $patterns]} {
      continue
    }
    if {[string match DFFHQNx*_ASAP7_75t_* $master]} {
      set d [[$inst findITerm D] getNet]
      set clk [[$inst findITerm CLK] getNet]
      set qn [[$inst findITerm QN] getNet]
      $inst rename "${name}_plain"
      set flop [odb::dbInst_create $block $scan_flop $name]
      [$flop findITerm D] connect $d
      [$flop findITerm CLK] connect $clk
      [$flop findITerm QN] connect $qn
      [$flop findITerm SE] connect $enable
      [$flop findITerm SI] connect $qn
      odb::dbInst_destroy $inst
      incr swapped
    } elseif {[string match DFFASRHQNx1_ASAP7_75t_* $master]} {
      set d_pin [$inst findITerm D]
      set d [$d_pin getNet]
      set qn [[$inst findITerm QN] getNet]
      set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
      set muxed_d [odb::dbNet_create $block "${name}_scan_d"]
      $d_pin disconnect
      [$mux findITerm A1] connect $d
      [$mux findITerm A2] connect $enable_n
      [$mux findITerm B1] connect $qn
      [$mux findITerm B2] connect $enable
      [$mux findITerm Y] connect $muxed_d
      $d_pin connect $muxed_d
      incr muxed
    }
  }
  puts "scan: $swapped flops swapped, $muxed reset flops given a scan mux"
}

# CLOCK DOMAIN OF A FLOP
# Walks back from the clock pin through clock gates and buffers to a port or a divider's bypass mux.
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match *_mux.u_mux [$driver getName]]} {
      return [$driver getName]
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "scan: no clock root for [$inst getName]"
}

# STITCH
# Chains go to the scan ports in the order of the allocation, a list of clock roots and chain
# counts, so the constraints know each scan output's clock. Flops are chained in serpentine
# order over vertical strips of the die, at most max_length a chain.
proc scan_stitch {patterns max_length strip_width allocation} {
  set db [ord::get_db]
  set block [[$db getChip] getBlock]

  set domains [dict create]
  foreach {domain share} $allocation {
    dict set domains $domain {}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFHx* $master] && ![string match DFFASRHQNx1* $master]} {
      continue
    }
    if {[scan_excluded [$inst getName] $patterns]} {
      continue
    }
    set domain [scan_domain $inst]
    if {![dict exists $domains $domain]} {
      error "scan: [$inst getName] is clocked by $domain, which has no chain"
    }
    dict lappend domains $domain $inst
  }

  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*} $name]} { continue }
    set name
  }]]
  set shares [dict create {*}$allocation]
  set chain_count 0
  dict for {domain share} $shares {
    incr chain_count $share
  }
  if {$chain_count > [llength $ports]} {
    error "scan: $chain_count chains allocated for [llength $ports] scan ports"
  }
  # A top's higher scan ports belong to its partitions
  set ports [lrange $ports 0 [expr {$chain_count - 1}]]

  set port_index 0
  dict for {domain flops} $domains {
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set strip [expr {int($x / ($strip_width * 1000.0))}]
      set order [expr {$strip % 2 ? -$y : $y}]
      lappend keyed [list $strip $order $inst]
    }
    set ordered [lmap item [lsort -command scan_compare $keyed] { lindex $item 2 }]
    set share [dict get $shares $domain]
    set length [expr {int(ceil(double([llength $ordered]) / $share))}]
    if {$length > $max_length} {
      error "scan: domain $domain needs chains of $length flops"
    }
    for {set chain 0} {$chain < $share} {incr chain} {
      set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      set in_port [lindex $ports $port_index]
      set out_port [string map {scan_in scan_out} $in_port]
      incr port_index
      set previous [scan_port_net $block $in_port]
      foreach inst $members {
        if {[string match SDFHx* [[$inst getMaster] getName]]} {
          set si [$inst findITerm SI]
        } else {
          set si [[$block findInst "[$inst getName]_scan_mux"] findITerm B1]
        }
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous == "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $qn connect $previous
        }
      }
      scan_drive_port $block $out_port $previous
      puts "scan: $out_port [llength $members] flops of $domain"
    }
  }
}

proc scan_compare {a b} {
  set strip [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$strip != 0} {
    return $strip
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# The RTL ties the scan outputs low, and synthesis may share one tie cell among them behind buffers.
# The port leaves that net for the chain's last flop, and the tie cell and buffers that then drive
# nothing are removed.
proc scan_drop_unloaded {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers $iterm
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input != "NULL"} {
        scan_drop_unloaded $block $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old != "NULL"} {
    scan_drop_unloaded $block $old
  }
}

# RESTITCH BY CLOCK ARRIVAL
# Once the tree is built, each chain keeps its flops and ports but is reordered along its clock tree:
# the flops of one leaf stay together in placement order, and the subtrees under each tree cell follow
# one another from the latest clock arrival to the earliest. A hop then either shares its leaf with
# the next flop, so that reconvergence pessimism cancels the whole tree, or goes to a flop clocked no
# later than itself. Placement order alone put neighbours on unrelated leaves, and hold repair filled
# those hops with delay buffers.

proc scan_element_pin {block inst} {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [$block findInst "[$inst getName]_scan_mux"]
  if {$mux eq "NULL"} {
    error "scan: [$inst getName] has neither a scan input nor a scan mux"
  }
  return [$mux findITerm B1]
}

proc scan_element_of_pin {block iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDFHx* [[$inst getMaster] getName]]} {
    return $inst
  }
  if {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
    return [$block findInst [string range [$inst getName] 0 end-9]]
  }
  return ""
}

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan pin that a net reaches through buffers and inverters alone, as iterm and the net it sits
# on, or nothing where it reaches none.
proc scan_next_pin {block net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[scan_element_of_pin $block $iterm] ne ""} {
        lappend found [list $iterm $net]
      } elseif {[scan_is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The pin or port that leads to a scan output port through repeaters, and the flop behind them.
# The link moves back over a repeater only while the repeater's output serves the scan output
# alone. A repair buffer that also drives functional loads stays behind the link, since moving its
# input with the chain's new last flop would move those loads too.
proc scan_tail_link {block port} {
  set bterm [$block findBTerm $port]
  set link $bterm
  set shared 0
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: $port has no driver"
    }
    set inst [$driver getInst]
    if {![scan_is_repeater $inst]} {
      return [list $link $inst]
    }
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads + [llength [$net getBTerms]] > 1} {
      set shared 1
    }
    set input [$inst findITerm A]
    if {!$shared} {
      set link $input
    }
    set net [$input getNet]
  }
  error "scan: $port is driven through more than 16 repeaters"
}

proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set cell [$driver getInst]
    set path [linsert $path 0 $cell]
    if {[string match *_mux.u_mux [$cell getName]]} {
      return $path
    }
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} {
      return $path
    }
  }
  error "scan: no clock root for [$inst getName]"
}

# Flops of one leaf in a nearest-neighbour walk from the chain's last position.
proc scan_walk_leaf {flops} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::scan_position_x) + abs($y - $::scan_position_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lassign [$inst getLocation] ::scan_position_x ::scan_position_y
    lappend ordered $inst
  }
  return $ordered
}

proc scan_order_tree {node} {
  upvar #0 scan_children children scan_leaf_flops leaf_flops scan_arrival arrival
  set ordered {}
  if {[dict exists $leaf_flops $node]} {
    set ordered [scan_walk_leaf [dict get $leaf_flops $node]]
  }
  if {[dict exists $children $node]} {
    set keyed [lmap child [dict get $children $node] { list [dict get $arrival $child] $child }]
    foreach item [lsort -real -decreasing -index 0 $keyed] {
      lappend ordered {*}[scan_order_tree [lindex $item 1]]
    }
  }
  return $ordered
}

proc scan_restitch {} {
  set block [ord::get_db_block]
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*} $name]} { continue }
    set name
  }]]
  set chains 0
  set rewired 0
  set removed 0
  foreach in_port $ports {
    set out_port [string map {scan_in scan_out} $in_port]
    set port_net [[$block findBTerm $in_port] getNet]
    if {$port_net eq "NULL"} continue
    set first [scan_next_pin $block $port_net]
    if {![llength $first]} {
      # A top's higher scan ports run into its partitions
      continue
    }
    incr chains

    # CHAIN AS STITCHED
    set head_net [lindex $first 1]
    set members {}
    set old_nets [dict create]
    set pin [lindex $first 0]
    lassign [scan_tail_link $block $out_port] tail_link last
    while 1 {
      set inst [scan_element_of_pin $block $pin]
      lappend members $inst
      if {$inst eq $last} break
      if {[llength $members] > 8000} {
        error "scan: chain of $in_port does not reach $out_port"
      }
      set next [scan_next_pin $block [[$inst findITerm QN] getNet]]
      if {![llength $next]} {
        error "scan: chain of $in_port ends at [$inst getName] short of $out_port"
      }
      set pin [lindex $next 0]
      dict set old_nets [[lindex $next 1] getName] [lindex $next 1]
    }

    # CLOCK TREE OF THE CHAIN
    # Each tree cell's arrival is the latest of the flops below it, as the timer reads them now.
    set ::scan_children [dict create]
    set ::scan_leaf_flops [dict create]
    set ::scan_arrival [dict create]
    set roots {}
    foreach inst $members {
      set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
      set path [scan_clock_path $inst]
      set parent ""
      foreach cell $path {
        set node [$cell getName]
        if {![dict exists $::scan_arrival $node] || [dict get $::scan_arrival $node] < $arrival} {
          dict set ::scan_arrival $node $arrival
        }
        if {$parent eq "" && $node ni $roots} {
          lappend roots $node
        } elseif {$parent ne "" && (![dict exists $::scan_children $parent] || $node ni [dict get $::scan_children $parent])} {
          dict lappend ::scan_children $parent $node
        }
        set parent $node
      }
      dict lappend ::scan_leaf_flops $parent $inst
    }
    lassign [[lindex $members 0] getLocation] ::scan_position_x ::scan_position_y
    set ordered {}
    foreach root $roots {
      lappend ordered {*}[scan_order_tree $root]
    }
    if {[llength $ordered] != [llength $members]} {
      error "scan: $in_port reordered [llength $ordered] of [llength $members] flops"
    }

    # REWIRE
    set previous $head_net
    foreach inst $ordered {
      set si [scan_element_pin $block $inst]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $previous
      }
      incr rewired
    }
    $tail_link disconnect
    $tail_link connect $previous

    # Repeaters that served only the old hops drive nothing now.
    dict for {name net} $old_nets {
      incr removed [scan_drop_idle $net]
    }
    puts "scan: $in_port [llength $ordered] flops reordered by clock arrival, [llength $roots] roots"
  }
  if {$chains == 0} {
    error "scan: no chain starts at a scan input port"
  }
  puts "scan: $chains chains, $rewired scan inputs rewired, $removed idle repeaters removed"
}

proc scan_drop_idle {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![scan_is_repeater [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
    return 0
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  set count 1
  if {$input ne "NULL"} {
    incr count [scan_drop_idle $input]
  }
  return $count
}
