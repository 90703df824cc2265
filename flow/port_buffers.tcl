# BARE INPUT PORTS
# buffer_ports leaves an input bare where a dont_touch reset mux sits on its net, and scan inputs
# that the stitch connects after it. Each such port gets one buffer ahead of all its loads, placed
# beside the pin; detailed placement legalizes it. Repair can't buffer a net with a dont_touch load,
# so the buffer must drive the whole net alone (BUFx2 left 362 ps on test_mode at SS).
proc buffer_bare_inputs {buffer_cell skipped_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" || $port in $skipped_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net == "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set iterms [$net getITerms]
    set first_master [[[[lindex $iterms 0] getInst] getMaster] getName]
    if {[llength $iterms] == 1 && [string match BUF* $first_master]} {
      continue
    }
    set name [regsub -all {[\[\]]} $port _]
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $buffered
      $inst setDoNotTouch $held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "port buffer: $port, [llength $iterms] loads"
  }
}
