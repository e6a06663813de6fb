# Timing repair on extracted wires

# repair setup, hold and limits; each round places, routes and extracts the changed nets again,
# and a round that ends worse is taken back; ECO_HOLD_ARGS go to its hold repair
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(HOLD_MARGIN) -hold_args $::env(ECO_HOLD_ARGS) \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
