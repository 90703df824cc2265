# The timer reads extracted wires only from a SPEF, so each extraction is written and read back.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}
