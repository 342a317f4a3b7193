# Detailed route, with repair on extracted wires, setup read at SS and hold
# at FF as sign-off reads them

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_scene_stage 7_grt

# Repair after routing keeps slews to the ECO stage's limit. The kit's hold
# buffers drive weakly, and a HB1xp67 before ten loads was left with 254 ps
# at SS, which the ECO stage's margin then caught (run r18). The same limit
# on global routes cost 5,400 more cells there (3,800 as a margin of
# repair_design alone), so it is set here alone.
set_scene_max_transition $eco_slew_limit

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires, where the router has a command for it. Hold
# is padded to the margin alone, as on global routes.
if {$routed_repair} {
    stage_hook respin/routed_repair
}

check_antennas -report_file $build_dir/reports/8_antennas.rpt

report_scene_stage 8_route
save_stage 8_route
