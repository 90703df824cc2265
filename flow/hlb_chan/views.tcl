# One corner a session: with several corners loaded the fast view takes the slow clock to output.
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]
  }
}
read_db $::env(FROM_DB)

# The view's arcs must not hold the input driver's delay, which the top adds again.
set source [open constraints/hlb_chan_func.sdc]
set view_sdc $::env(RESULTS_DIR)/hlb_chan_view.sdc
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source flow/extraction.tcl
set view_dir $::env(RESULTS_DIR)/views
file mkdir $view_dir
extract_for_timing views/hlb_chan_$corner

write_timing_model -library_name hlb_chan_$corner $view_dir/hlb_chan_${corner}_registers.lib

# FORWARDED CLOCK ARCS
# The model leaves out arcs to pins in a clock network, so the top would see no path from clk_core to
# ctl_clk_div2 and ctl_clk_div4, and could not measure its divided clocks. Two more models time these
# pins as data: from the divider flops in functional mode, and through the bypass muxes in test mode.
# scripts/view_clock_arcs.py adds their arcs to the pins, each under its test_mode condition.
delete_generated_clock [get_clocks {ctl_clk_div2 ctl_clk_div4}]
delete_generated_clock [get_clocks {clk_div2 clk_div4}]
write_timing_model -library_name divided $view_dir/hlb_chan_${corner}_divided.lib
set_case_analysis 1 [get_ports test_mode]
delete_clock [all_clocks]
write_timing_model -library_name bypass $view_dir/hlb_chan_${corner}_bypass.lib
# ABSTRACT
# The settings may keep the real shapes near the edges, so that the top can enter the pins.
set abstract_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
if {$corner == "slow"} {
  set abstract build/hlb_chan/hlb_chan.lef
  write_abstract_lef {*}$abstract_options $abstract

  # PIN METAL
  # The abstract lists the partition's own wire at each signal pin as an obstruction over the pin, and
  # the top's router then enters the pin only by a via from above. A shape that touches a signal pin on
  # its layer can only be of the pin's net, so each one moves from the obstructions into that pin.
  set source [open $abstract]
  set lines [split [read -nonewline $source] "\n"]
  close $source

  set bin 1.0
  set pin ""
  set layer ""
  set in_obstructions 0
  set pin_shapes [dict create]
  set port_end [dict create]
  set obstructions {}
  set index 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      OBS { set in_obstructions 1 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set rect [lrange $words 1 4]
        if {$in_obstructions} {
          lappend obstructions [list $index $layer $rect]
        } elseif {$pin ni {"" VDD VSS}} {
          lassign $rect x0 y0 x1 y1
          for {set b [expr {int(floor($x0 / $bin))}]} {$b <= int(floor($x1 / $bin))} {incr b} {
            dict lappend pin_shapes $layer,$b [list $pin $rect]
          }
        }
      }
      END {
        if {$pin ne "" && [llength $words] == 1} {
          dict set port_end $pin $index
        } elseif {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$in_obstructions && [llength $words] == 1} {
          set in_obstructions 0
        }
      }
    }
    incr index
  }

  set moved [dict create]
  set added [dict create]
  foreach obstruction $obstructions {
    lassign $obstruction index layer rect
    lassign $rect x0 y0 x1 y1
    set owner ""
    for {set b [expr {int(floor($x0 / $bin))}]} {$b <= int(floor($x1 / $bin)) && $owner eq ""} {incr b} {
      if {![dict exists $pin_shapes $layer,$b]} {
        continue
      }
      foreach entry [dict get $pin_shapes $layer,$b] {
        lassign $entry name pin_rect
        lassign $pin_rect px0 py0 px1 py1
        if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
          set owner $name
          break
        }
      }
    }
    if {$owner ne ""} {
      dict set moved $index 1
      dict lappend added [dict get $port_end $owner] "      LAYER $layer ;" "        RECT  $x0 $y0 $x1 $y1 ;"
    }
  }
  puts "abstract: [dict size $moved] obstruction shapes moved into signal pins"

  set target [open $abstract w]
  set index 0
  foreach line $lines {
    if {[dict exists $added $index]} {
      puts $target [join [dict get $added $index] "\n"]
    }
    if {![dict exists $moved $index]} {
      puts $target $line
    }
    incr index
  }
  close $target
}
