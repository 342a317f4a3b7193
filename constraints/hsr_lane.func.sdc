# Virden-HSR lane, functional mode (ps, fF)

set constraints [file dirname [info script]]

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $constraints ocv.sdc]

# Test controls
# Scan shift is off, so scan multiplexers pass functional data and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional use, as at the top.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# An outer lane's outputs cross the inner lane to the spine, about 75 um of
# the top's wire (15 fF).
set_load 15 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane ports
# Every lane port is registered on both sides, and the top's wire to an outer
# lane crosses the inner lane and the channel (about 60 + 10 um) into the
# spine. Register, buffered wire and the skew between the top's tree and the
# lane's take about 200 ps at SS, so 40% of the period (377 ps) is given to the
# top and the rest, less uncertainty (538 ps), stays inside the lane.
set outside [expr {round(0.40 * 943)}]
set lane [at_mean_arrival clk]
set lane_inputs [get_ports -filter "direction == input" \
    {rst_n scan_in* tile_* bank_read_data* word_ready}]
set lane_outputs [all_outputs]
set_input_delay {*}$lane -max $outside $lane_inputs
set_input_delay {*}$lane -min 0 $lane_inputs
set_output_delay {*}$lane -max $outside $lane_outputs
set_output_delay {*}$lane -min 0 $lane_outputs
