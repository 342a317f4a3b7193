# Virden-HSR top, functional mode (ps, fF)

set constraints [file dirname [info script]]

# Clocks
create_clock -name clk -period 943 [get_ports clk]
# aclk is clk divided by two outside the block. Its rising edges fall on every
# second clk edge, so the two are timed together and the crossings between
# the configuration slave and the core are ordinary paths of one clk period.
create_clock -name aclk -period 1886 -waveform {0 943} [get_ports aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $constraints ocv.sdc]
source [file join $constraints hsr.memories.sdc]

# Test controls
# Scan shift is off, so scan multiplexers pass functional data and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The resets come through their synchronizers, not straight from the pins.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" res_*]

source /opt/signoff/sdc.tcl

# Span input, from the rasterizer next door
set core [at_mean_arrival clk]
set span_inputs [get_ports -filter "direction == input" spn_*]
set_input_delay {*}$core -max 380 $span_inputs
set_input_delay {*}$core -min 0 $span_inputs
set_output_delay {*}$core -max 380 [get_ports spn_ready]
set_output_delay {*}$core -min 0 [get_ports spn_ready]

# Result output, to shading dispatch across the cluster
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 470 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Lane result words
# The collector grants a lane only after its word has stood on the lane's
# pins for a cycle, and captures it at the end of the word_ready cycle that
# follows, so word_data and word_index have two cycles from the lane's result
# register. An assertion in the collector checks this in every bench run.
set lane_words [get_pins {u_lane*/word_data[*] u_lane*/word_index[*]}]
set_multicycle_path 2 -setup -through $lane_words
set_multicycle_path 1 -hold -through $lane_words

# Configuration port
set config [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$config -max 850 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 850 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# Scan ports
# Chains 0 to 35 run on clk and chain 36 on aclk. In this mode they only carry
# functional data behind the scan multiplexers, at 30% of their clock.
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_chains]
set core_scan_out [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$core -max 283 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 283 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max 566 [get_ports {scan_in[36]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$config -max 566 [get_ports {scan_out[36]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[36]}]

# Resets
# rst_n is asynchronous at its pin and reaches only the two flip-flops of its
# synchronizer, whose output also forces the handshake outputs low. The pin
# has no clock, so the wire to both stages is bounded by one clk period, which
# lets both see a release in the same cycle.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
# Hold and removal mean nothing for a pin without a clock.
set_false_path -hold -from [get_ports rst_n]
# aresetn is bounded as rst_n, by one period of aclk.
set_max_delay -ignore_clock_latency 1886 -from [get_ports aresetn]
# Hold and removal mean nothing for a pin without a clock.
set_false_path -hold -from [get_ports aresetn]
