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
