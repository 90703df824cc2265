foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PICTURE
# Without the GUI openroad ignores gui::set_display_controls, so every control goes through save_image.
# Signal routing, the M1 and M2 rails and the cells' pin shapes would cover the whole core at this scale,
# so the picture keeps the cells, the macros with their names and the upper supply grid.
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(LAYOUT_PNG)
