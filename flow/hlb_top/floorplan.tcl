source flow/hlb_top/setup.tcl
source flow/hlb_top/sizes.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list 0 0 $top_width $top_height]
source flow/tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# In a row on the south edge in pseudo-channel order, with the SRAM column between u_chan1 and u_chan2.
set chan_y $south_strip
set chan_x {}
set x $edge_margin
for {set q 0} {$q < 4} {incr q} {
  if {$q == 2} {
    set column_x $x
    set x [expr {$x + $column + $channel}]
  }
  lappend chan_x $x
  place_macro -macro_name u_chan$q -location [list $x $chan_y] -orientation R0 -exact
  set x [expr {$x + $chan_width + $channel}]
}
set chan_top [expr {$chan_y + $chan_height}]

# SRAMS
# Upright only. Requester r's even and odd SRAMs face each other across the column's logic strip in
# row r from the north: the west one mirrored so that its pins face east, the east one as drawn.
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
# x on the site grid, y on both the row and the M4 track grid (2.16 um), so the M4 pins sit on tracks
set west_x [expr {ceil(($column_x + $sram_keepout) / 0.054) * 0.054}]
set east_x [expr {floor(($column_x + $column - $sram_keepout - $sram_width) / 0.054) * 0.054}]
for {set r 0} {$r < 4} {incr r} {
  set y [expr {$chan_top - ($r + 1) * ($sram_height + 2 * $sram_keepout) + $sram_keepout}]
  set y [expr {floor($y / 2.16) * 2.16}]
  place_macro -macro_name u_rob$r.u_even.u_macro -location [list $west_x $y] -orientation MY
  place_macro -macro_name u_rob$r.u_odd.u_macro -location [list $east_x $y] -orientation R0
}

# ROWS
cut_rows -halo_width_x $sram_keepout -halo_width_y $sram_keepout

# PLAIN CHANNELS
# No rows between the partitions beside them, nor in the routing channel above them, so no cell,
# tap or end cap lands there.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut_x0 [expr {round($x0 * $dbu)}]
  set cut_y0 [expr {round($y0 * $dbu)}]
  set cut_x1 [expr {round($x1 * $dbu)}]
  set cut_y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1 || [$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $row_x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $site_width)) * $site_width}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
set channel_top [expr {$chan_top + $north_channel}]
foreach q {0 2} {
  set gap_x [expr {[lindex $chan_x $q] + $chan_width}]
  remove_rows $gap_x $chan_y [expr {$gap_x + $channel}] $chan_top
}
remove_rows [expr {$column_x - $channel}] $chan_y $column_x $chan_top
remove_rows [expr {$column_x + $column}] $chan_y [expr {$column_x + $column + $channel}] $chan_top
remove_rows 0 $chan_top $top_width $channel_top

# M7 RESERVATION
# The chip network takes one third of the M7 tracks over the whole outline: 4 um in every 12 um.
# The pattern starts from the west SRAMs' edge, so that the top's M7 supply pair, in the free 8 um,
# crosses both SRAM columns, which have no other way up.
set m7_origin [expr {fmod($west_x + 0.2, 12.0)}]
set m7 [[[ord::get_db] getTech] findLayer M7]
for {set x [expr {$m7_origin + 7.6 - 12.0}]} {$x < $top_width} {set x [expr {$x + 12.0}]} {
  set x0 [expr {max($x, 0.0)}]
  set x1 [expr {min($x + 4.0, $top_width)}]
  if {$x1 > $x0} {
    odb::dbObstruction_create $block $m7 [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($top_height * $dbu)}]
  }
}

# The SRAM column's logic strip takes a second supply pair in its free M7, east of the regular one.
set strip_west [expr {$west_x + $sram_width + $sram_keepout}]
set strip_pair [expr {$m7_origin + ceil(($strip_west - $m7_origin) / 12.0) * 12.0}]
set strip_straps [list [expr {$strip_pair + 5.0}] [expr {$strip_pair + 7.0}]]

# PARTITION BLOCKAGES
# The top crosses the partitions on M7 and enters their pins on M5 only. Near their edges the
# abstract shows the real shapes, and wires or vias that the router puts into the gaps there on the
# other layers break spacing to the partitions' own metal.
foreach q {0 1 2 3} {
  set box [[$block findInst u_chan$q] getBBox]
  foreach name {M2 M3 M4 M6} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# PINS
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}
set centre [expr {$top_width / 2.0}]
# Requester ports stand close over the steering loop, since its hold reaches back to their skid queues.
for {set r 0} {$r < 4} {incr r} {
  set x0 [expr {$centre - 80.0 + $r * 40.0}]
  set_io_pin_constraint -pin_names [port_names "rq${r}_*"] -region top:$x0-[expr {$x0 + 38.0}]
}
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n test_mode scan_en}] -region top:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]
set_io_pin_constraint -pin_names [port_names {scan_in[*] scan_out[*]}] -region top:2.0-[expr {$centre - 85.0}]
set_io_pin_constraint -pin_names [port_names {cfg_* clk_cfg rst_cfg_n}] -region left:*
for {set p 0} {$p < 16} {incr p} {
  set q [expr {$p / 4}]
  set slice [expr {$chan_width / 4.0}]
  set x0 [expr {[lindex $chan_x $q] + ($p % 4) * $slice + 1.0}]
  set name [format "pc%02d_*" $p]
  set_io_pin_constraint -pin_names [port_names $name] -region bottom:$x0-[expr {$x0 + $slice - 2.0}]
}
for {set q 0} {$q < 4} {incr q} {
  set middle [expr {[lindex $chan_x $q] + $chan_width / 2.0}]
  set_io_pin_constraint -pin_names [port_names "ctl${q}_*"] -region bottom:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]
}
# The M7 supply pairs reach the north and south edges with their via stacks from M2; pins beside
# them cannot be entered without breaking spacing (as in the partition), so those columns get none.
set straps $strip_straps
for {set x [expr {$m7_origin - 12.0}]} {$x < $top_width} {set x [expr {$x + 12.0}]} {
  lappend straps $x [expr {$x + 2.544}]
}
set pin_exclusions {}
foreach strap $straps {
  set x0 [expr {max(0.0, $strap - 0.3)}]
  set x1 [expr {min($top_width, $strap + 0.844)}]
  if {$x1 > $x0} {
    lappend pin_exclusions -exclude top:$x0-$x1 -exclude bottom:$x0-$x1
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 1.0 {*}$pin_exclusions

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# SCAN FLOPS
source flow/hlb_top/scan_settings.tcl
scan_swap $scan_exclude

# RESET BYPASS MUXES
# Repairs must keep their one-cell form, which lets functional mode cut the raw reset off.
set_dont_touch [get_cells {*_reset_sync.u_mux *_reset_sync.u_select_inv}]

source flow/hlb_top/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
