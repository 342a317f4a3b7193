# Global route, with repair on the routed estimates, setup read at SS and
# hold at FF as sign-off reads them

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_scene_stage 6_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
report_scene_stage 7_grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold is padded to the margin and no further, where the router has an
# option for it. By default the repair also pads ends that meet the margin
# narrowly: on run r21's global routes it put 5,257 hold cells where 945
# reach the margin, among them 257 before the result outputs, which took
# them from +12.9 to +46.9 ps at FF.
stage_hook respin/hold_repair

# Hold cells take rows from cells on setup paths, so setup is repaired again,
# keeping every buffer in place.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Every port keeps a buffer of this level. The repairs rebuild logic behind
# ports and take port buffers away, which sign-off's electrical check fails
# (five input ports of run r19), so the missing ones are put back.
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion.rpt

check_antennas -report_file $build_dir/reports/7_antennas.rpt

estimate_parasitics -global_routing
report_scene_stage 7_grt

save_stage 7_grt
