# laypnr: setup and hold repair on extracted wires after detailed routing,
# with new routes and extraction after each round. Hold repair pads the ends
# that miss the margin and keeps nothing in hand at the others.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
