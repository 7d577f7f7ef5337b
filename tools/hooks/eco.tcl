# Routed repair of the placement tool

# Repair on extracted wires, then route and extract again
# The incremental route of the plain sequence drops the extracted
# parasitics, so its repair timed placement estimates and saw none of the
# hold misses on the routed slice. Every net is extracted exactly, so that
# the repair reads the parasitics that the final stage reads.
repair_routed_timing -extract_args [list -ext_model_file $env(RC_RULES) -exact] -hold_margin $env(HOLD_MARGIN) \
    -route_args [list -output_drc $build_dir/5_eco_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
    -top_routing_layer $env(MAX_ROUTING_LAYER)]
