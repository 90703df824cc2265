# One corner a session: with both corners loaded, the divided clocks inside the partitions' views
# take the slow corner's latency at the fast one too, and the final stage saw hold met at the
# partitions' scan inputs that sign-off reads as missed by up to 84 ps.
set corner $::env(ECO_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
  }
}
source flow/$design/libraries.tcl
foreach library $macro_libraries($corner) {
  read_liberty $library
}
read_db $::env(FROM_DB)

# The constraints pick this corner's figures where they have them. Scan shift has hold paths of its
# own (the chain hops), which functional mode does not time, so it gets a session too.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/$design/layers.tcl
source flow/extraction.tcl
set clock_tree_options {}
set detailed_route_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
set_dont_use {*DFFHQx4_* *DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}

# REPAIR ON THE ROUTED LAYOUT
# As in the final stage, a layout with shorts goes on unrepaired, so that its misses reach sign-off.
# Hold keeps 5 ps, for what this extraction reads above sign-off's near the hold limit. The final
# stage's 10 ps for shift mode are not needed here, since each mode has a session of its own.
set hold_margin 5
if {[catch {extract_for_timing eco_before} message]} {
  puts "eco: extraction stopped: $message"
} else {
  report_worst_slack -max
  report_worst_slack -min
}

# SHIFT HOLD BEFORE THE SCAN MUXES
# The reset flops take scan data through a mux in front of D. Repair buffers a hold miss at D, which
# also delays the functional path through the mux: on the second pass it put over a thousand buffers
# there and took setup at SS to -35 ps. Scan shift's misses at these flops are delayed on the mux's
# scan input instead, aiming 8 ps past the margin because the new wires are not yet extracted, and
# repair sees only what is left.
if {$mode eq "shift"} {
  source flow/net_edits.tcl
  remove_fillers
  set connections [net_connections]
  global_route -start_incremental
  set target [expr {$hold_margin + 8}]
  set step_delay 12
  set delay_cell BUFx2_ASAP7_75t_R
  set inserted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
                        -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint is_port]} continue
      set flop [get_full_name [get_property $endpoint instance]]
      set mux [get_cells -quiet "${flop}_scan_mux"]
      if {![llength $mux] || ![string match */D [get_full_name $endpoint]]} continue
      set count [expr {int(ceil(($target - [get_property $path_end slack]) / $step_delay))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins ${flop}_scan_mux/B1] \
          -buffer_name scan_hold -net_name scan_hold_net
        incr added
      }
    }
    incr inserted $added
    if {!$added} break
  }
  puts "eco: $inserted delay buffers ahead of the scan muxes"
  detailed_placement
  unroute_changed_nets $connections
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_scan_hold_drc.rpt -verbose 1 {*}$detailed_route_options
  filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
}

# SETUP AT SS
# The hold sessions at FF cannot see setup at SS, and their delays at D can take a path into the
# flops past the period. A last session at SS resizes the cells of such paths, then buffers where
# sizing is not enough, and routes the changed nets again. Its 15 ps cover what this extraction reads
# above sign-off's near the setup limit, up to 14 ps on the steering loop's r3_request registers.
if {$corner eq "slow"} {
  source flow/net_edits.tcl
  remove_fillers
  set connections [net_connections]
  global_route -start_incremental
  source flow/detours.tcl
  puts "eco: [copy_detours [find_detours 15 60]] gates copied beside their sources"
  repair_timing -setup -sequence "sizeup,swap" -setup_margin 15 -max_passes 100
  # Where sizing alone leaves a path short, buffers on its long wires are taken out or added; the
  # placer then legalizes the new cells and the changed nets are routed again below.
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -setup_margin 15 -max_passes 20
  # The buffers of that pass keep the size they were put in with, BUFx2 on a copied gate's new wire
  # among them, so they are sized once more.
  repair_timing -setup -sequence "sizeup,swap" -setup_margin 15 -max_passes 100
  detailed_placement
  unroute_changed_nets $connections
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_setup_drc.rpt -verbose 1 {*}$detailed_route_options
  # The layout tool's ECO settings may name a repair on the routed wires (routed_setup_repair), which
  # corrects what the estimate of the new wires missed.
  if {[info procs routed_setup_repair] != ""} {
    if {[catch {routed_setup_repair 15} message]} {
      puts "eco: routed setup repair stopped: $message"
    }
  }
  filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
} elseif {[info procs routed_repair] != ""} {
  if {[catch {routed_repair $hold_margin} message]} {
    puts "eco: routed repair stopped: $message"
  }
} else {
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt -verbose 1
}
write_db $::env(ECO_OUT)
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# REPORTS
# A layout with shorts left by the router cannot be extracted; the reports then use the estimate.
if {[catch {extract_for_timing eco} message]} {
  puts "eco: extraction stopped: $message; the reports below use estimated parasitics"
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
