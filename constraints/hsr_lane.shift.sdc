# Virden-HSR lane, scan shift mode (ps, fF)

set constraints [file dirname [info script]]

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $constraints ocv.sdc]

# Test controls
# Every scan flip-flop shifts, and every clock gate is held open by its test
# enable.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 during shift, as at the top.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# An outer lane's outputs cross the inner lane to the spine, about 75 um of
# the top's wire (15 fF).
set_load 15 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane ports
set lane [at_mean_arrival clk]
set lane_inputs [get_ports -filter "direction == input" \
    {rst_n scan_in* tile_* bank_read_data* word_ready}]
set lane_outputs [all_outputs]
set_input_delay {*}$lane -max 3000 $lane_inputs
set_input_delay {*}$lane -min 0 $lane_inputs
set_output_delay {*}$lane -max 3000 $lane_outputs
set_output_delay {*}$lane -min 0 $lane_outputs
