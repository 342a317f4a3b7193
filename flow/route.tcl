# Detailed route

source [file dirname [info script]]/common.tcl

load_stage 7_grt read_repair_views
set ::clock_tree_built 1
read_constraints
stage_hook constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires, where the router has a command for it
if {$routed_repair} {
    stage_hook routed_repair
}

check_antennas -report_file $build_dir/reports/8_antennas.rpt

save_stage 8_route
