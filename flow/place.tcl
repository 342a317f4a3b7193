# Placement, timing-driven at SS

source [file dirname [info script]]/common.tcl

load_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable gets its own tree by location once the chains are stitched
set_dont_touch [get_nets $scan_enable_port]

# The placer weights nets by slack but leaves the netlist alone. Its own
# buffering added 16,000 cells to the top, where repair after placement
# needed a sixth of them and ended with more slack.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
