# LIBRARIES AT BOTH CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF.
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/$design
source flow/$design/libraries.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT SLVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    }
  }
  foreach library $macro_libraries($corner) {
    read_liberty -corner $corner $library
  }
}

# SAVED STAGE
read_db $::env(FROM_DB)

# CONSTRAINTS AND WIRES
read_sdc constraints/${design}_func.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use {*DFFHQx4_* *DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* *ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}

# LAYOUT TOOL SETTINGS
# Settings that only the layout tool knows stand in its own file, named by the make include.
set clock_tree_options {}
set detailed_route_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

source flow/extraction.tcl
source flow/port_buffers.tcl
