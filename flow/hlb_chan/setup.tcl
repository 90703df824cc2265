# DESIGN
set design hlb_chan
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$design

# LIBRARIES
# Slow corner first, in the same Vt order as synthesis
foreach vt {RVT SLVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# NETLIST OR SAVED STAGE
if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R SL L} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_verilog $build_dir/synth.v
  link_design $design
}

# CONSTRAINTS AND WIRES
read_sdc constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
set_dont_use {*DFFHQx4_* *DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}
