proc fail {text} {
  puts "FAIL handoff $::level $::corner: $text"
  exit 1
}

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set platform_dir [required_env PLATFORM_DIR]
set level [required_env CHECK_LEVEL]
set corner [required_env CHECK_CORNER]
set check_dir [required_env CHECK_DIR]
if {$level ni {hlb_chan hlb_top}} {
  fail "CHECK_LEVEL $level is neither hlb_chan nor hlb_top"
}
if {$corner ni {SS TT FF}} {
  fail "CHECK_CORNER $corner is none of SS, TT, FF"
}

# EVERY VIEW PRESENT
set views [list $level.gds $level.lef $level.v]
foreach tag {SS TT FF} {
  lappend views ${level}_$tag.lib ${level}_$tag.spef
}
foreach mode {func shift capture} {
  lappend views ${level}_$mode.sdc
}
foreach view $views {
  set path $check_dir/$view
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}
puts "handoff $level $corner: [llength $views] views present"

# The stream must open with a GDSII header record.
set stream [open $check_dir/$level.gds rb]
set header [read $stream 4]
close $stream
if {$header ne "\x00\x06\x00\x02"} {
  fail "$check_dir/$level.gds has no GDSII header"
}

# ABSTRACTS
# The kit's technology and cells, the register file and, at the top, the partition's hand-off view.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R SL L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {$level eq "hlb_top"} {
  set chan_dir [required_env CHAN_DIR]
  read_lef $chan_dir/hlb_chan.lef
}
if {[catch {read_lef $check_dir/$level.lef} message]} {
  fail "$level.lef does not read: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef has no macro $level"
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "$level.lef has the supply pins [lsort $supplies], not VDD and VSS"
}
puts "handoff $level $corner: LEF macro [$master getName], [dict size $lef_pins] signal pins,\
  [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um"

# TIMING VIEW OF THIS CORNER
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT SLVT LVT} {
  dict for {group date} $library_dates {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "hlb_top"} {
  read_liberty $chan_dir/hlb_chan_$corner.lib
}
set view $check_dir/${level}_$corner.lib
if {[catch {read_liberty $view} message]} {
  fail "${level}_$corner.lib does not read: $message"
}
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  fail "${level}_$corner.lib gives [llength $cells] cells named $level, not one"
}
set cell [lindex $cells 0]
if {[file normalize [$cell filename]] ne [file normalize $view]} {
  fail "the cell $level comes from [$cell filename], not from ${level}_$corner.lib"
}
set lib_pins [dict create]
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set name [get_name $pin]
  if {$name ni {VDD VSS}} {
    dict set lib_pins $name [get_property $pin direction]
  }
}

# Pin names and directions of the two views must agree.
proc compare_pins {first_name first second_name second} {
  set differences {}
  dict for {pin direction} $first {
    if {![dict exists $second $pin]} {
      lappend differences "$pin only in $first_name"
    } elseif {[dict get $second $pin] ne $direction} {
      lappend differences "$pin is $direction in $first_name, [dict get $second $pin] in $second_name"
    }
  }
  dict for {pin direction} $second {
    if {![dict exists $first $pin]} {
      lappend differences "$pin only in $second_name"
    }
  }
  if {[llength $differences]} {
    fail "[llength $differences] pins differ between $first_name and $second_name, such as\
      [join [lrange [lsort $differences] 0 4] {; }]"
  }
}
compare_pins "the LEF" $lef_pins "${level}_$corner.lib" $lib_pins
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  incr arcs
}
if {$arcs == 0} {
  fail "${level}_$corner.lib has no timing arcs"
}
puts "handoff $level $corner: Liberty cell $level, [dict size $lib_pins] signal pins, $arcs arc sets, pins as in the LEF"

# NETLIST AGAINST THE LEF
# Linking takes every master from the abstracts read above, so an instance of a cell that no LEF
# holds fails here.
if {[catch {read_verilog $check_dir/$level.v} message]} {
  fail "$level.v does not read: $message"
}
if {[catch {link_design $level} message]} {
  fail "$level.v does not link against the LEFs: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$level.v does not link as $level"
}
set netlist_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
}
compare_pins "the LEF" $lef_pins "$level.v" $netlist_pins
set instances [llength [$block getInsts]]
set macros [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in {hlb_chan fakeregfile_128x64}} {
    dict incr macros $name
  }
}
if {$level eq "hlb_top" && ([dict get $macros hlb_chan] != 4 || [dict get $macros fakeregfile_128x64] != 8)} {
  fail "$level.v holds $macros, not four partitions and eight register files"
}
puts "handoff $level $corner: netlist links against the LEFs, $instances instances, ports as in the LEF"

# PARASITICS AGAINST THE NETLIST
# A driver without parasitics is allowed only where nothing reads its net or it is a tie cell.
set spef $check_dir/${level}_$corner.spef
set stream [open $spef]
set design_line ""
while {[gets $stream line] >= 0} {
  if {[string match {\*DESIGN *} $line]} {
    set design_line $line
    break
  }
}
close $stream
if {$design_line ne "*DESIGN \"$level\""} {
  fail "${level}_$corner.spef names the design as '$design_line'"
}
if {[catch {read_spef $spef} message]} {
  fail "${level}_$corner.spef does not read: $message"
}
source scripts/unannotated.tcl
if {[catch {unannotated_drivers} annotation]} {
  fail $annotation
}
lassign $annotation missing listed unloaded tied
if {[llength $missing]} {
  fail "[llength $missing] driven nets lack parasitics in ${level}_$corner.spef, such as [join [lrange $missing 0 4] {, }]"
}
puts "handoff $level $corner: parasitics read, every driven net annotated\
  ($unloaded and $tied drivers without a load or on a tie cell)"

# MODE CONSTRAINTS
# Each mode's constraints must read on the linked netlist and define the clocks of that mode.
if {$corner eq "SS"} {
  set mode_clocks {
    func {clk_core clk_cfg clk_div2 clk_div4 ctl0_clk_div2 ctl3_clk_div4}
    shift {clk_core clk_cfg ctl0_clk_div2 ctl3_clk_div4}
    capture {clk_core clk_cfg ctl0_clk_div2 ctl3_clk_div4}
  }
  if {$level eq "hlb_chan"} {
    set mode_clocks {
      func {clk_core clk_cfg clk_div2 clk_div4 ctl_clk_div2 ctl_clk_div4}
      shift {clk_core clk_cfg}
      capture {clk_core clk_cfg}
    }
  }
  dict for {mode clocks} $mode_clocks {
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated]} {
        delete_generated_clock $clock
      } else {
        delete_clock $clock
      }
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    puts "handoff $level $corner: reading ${level}_$mode.sdc"
    if {[catch {read_sdc $check_dir/${level}_$mode.sdc} message]} {
      fail "${level}_$mode.sdc does not read: $message"
    }
    set defined [lmap clock [all_clocks] { get_name $clock }]
    foreach clock $clocks {
      if {$clock ni $defined} {
        fail "${level}_$mode.sdc defines no clock $clock"
      }
    }
    puts "handoff $level $corner: ${level}_$mode.sdc reads, [llength $defined] clocks"
  }
}

puts "PASS handoff $level $corner"
