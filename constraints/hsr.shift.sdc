# Virden-HSR top, scan shift mode (ps, fF)

set constraints [file dirname [info script]]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $constraints ocv.sdc]
source [file join $constraints hsr.memories.sdc]

# Test controls
# Every scan flip-flop shifts, and every clock gate is held open by its test
# enable.
set_case_analysis 1 [get_ports scan_en]
# The synchronizers are bypassed, so the reset pins drive the domains' resets
# directly and are timed as data.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" res_*]

source /opt/signoff/sdc.tcl

# Ports on clk: spans, results, the core reset and chains 0 to 35
set core [at_mean_arrival clk]
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_inputs [concat \
    [get_ports -filter "direction == input" {spn_* res_* rst_n}] \
    [get_ports -filter "direction == input" $core_chains]]
set core_outputs [concat \
    [get_ports -filter "direction == output" {spn_* res_*}] \
    [get_ports -filter "direction == output" $core_chains]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on aclk: configuration, its reset and chain 36
set config [at_mean_arrival aclk]
set config_inputs [get_ports -filter "direction == input" {s_axi_* aresetn scan_in[36]}]
set config_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[36]}]
set_input_delay {*}$config -max 3000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 3000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs
