# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails on M1 and M2 in the top's own rows and M7 straps, a VDD and VSS pair in the free 8 um of
# every 12 um, clear of the chip network's reserved third and crossing each SRAM column.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 2.0 -pitch 12.0 -offset $m7_origin

# COLUMN STRIP
# The SRAMs' straps stop at their outlines, so the pair at the west side of the logic strip between
# them would be its only feed, 8 um from its east end along the 18 nm rails. A second pair in the
# strip's free M7 feeds that end.
lassign $strip_straps strip_power strip_ground
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -pitch 12.0 -offset $strip_power -number_of_straps 1 -nets VDD
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -pitch 12.0 -offset $strip_ground -number_of_straps 1 -nets VSS
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# Their M6 supply pins join the top's M7 straps.
define_pdn_grid -name chan_grid -macro -cells hlb_chan -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid chan_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Upright, their M4 supply stripes run east to west. M5 straps cross them, and M6 straps join
# those to the top's M7 pair above each macro.
define_pdn_grid -name sram_grid -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
