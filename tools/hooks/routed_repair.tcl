# laypnr: setup and hold repair on extracted wires after detailed routing,
# with new routes and extraction after each round
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
