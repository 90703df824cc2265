# Repair may spend up to 10% of area for 1% of the period.
set_opt_config -area_per_period 10

# The tree builder keeps its skew within 40 ps, below the 60 ps target, for what routing adds.
set clock_tree_options {-max_skew 40}

# Repair on extracted wires, routing and extracting again after each round. Hold keeps 15 ps: 5 for
# what this extraction reads above sign-off's near the hold limit, and 10 because the final stage
# times functional mode only, where shift mode reads the port inputs up to 10 ps tighter. The ECO
# sessions time each mode and pass 5.
proc routed_repair {{hold_margin 15}} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -rounds 4 -hold_margin $hold_margin -extract_args "-ext_model_file $rules" \
    -design_args "-slew_margin 15 -cap_margin 10" \
    -route_args "-output_drc $::env(RESULTS_DIR)/final_drc.rpt"
}

# The router may restart for up to 20 minutes where violations remain.
set detailed_route_options {-droute_time_limit 1200}

# The partition's abstract keeps its real shapes, unbloated, within 0.5 um of the edges, beyond the
# reach of any spacing rule, and closes the rest of each layer in use. Bloated shapes merged over the
# pins, so that the top's router could reach them only by vias that broke spacing to the partition,
# and 2 um of detail made the sign-off routing check of the top some 16 times slower.
set abstract_options {-bloat_factor 0 -edge_detail 0.5}
