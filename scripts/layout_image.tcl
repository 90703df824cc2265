# Picture of a saved layout: LAYOUT_LEFS lists the LEF files, LAYOUT_DEF the layout, LAYOUT_PNG the picture.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(LAYOUT_RESOLUTION) $::env(LAYOUT_PNG)
