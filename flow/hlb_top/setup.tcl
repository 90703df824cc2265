# DESIGN
set design hlb_top
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$design

# LIBRARIES
# Slow corner first, in the same Vt order as synthesis. The partition's views come from its own flow.
foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty build/hlb_top/fakeregfile_128x64.lib
read_liberty build/hlb_chan/hlb_chan_slow.lib

# NETLIST OR SAVED STAGE
if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R SL L} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef build/hlb_chan/hlb_chan.lef
  read_verilog $build_dir/synth.v
  link_design $design
}

# CONSTRAINTS AND WIRES
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl

# PARTITION CLOCK PINS BEFORE THE TREE
# The unbuffered clock nets carry about 17 pF, and the timer takes the partitions' clock-to-output
# arcs at that slew (1.9 ns for 0.67 ns), which placement repair chased as -1,004 ps. The pins get
# the slew of a built tree's leaves until the tree exists.
set_assigned_transition 30 [get_pins {u_chan*/clk_core u_chan*/clk_cfg}]
set_dont_use {*DFFHQx4_* *DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}
