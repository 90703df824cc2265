# Setup of an ECO session at SS on routed wires: the session's repairs judged new wires by estimate,
# so two rounds on their extraction finish the job. Hold is left to the sessions at FF.
proc routed_setup_repair {setup_margin} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -rounds 2 -setup_margin $setup_margin -skip_hold -extract_args "-ext_model_file $rules" \
    -design_args "-slew_margin 15 -cap_margin 10" \
    -route_args "-output_drc $::env(RESULTS_DIR)/eco_routed_setup_drc.rpt"
}
