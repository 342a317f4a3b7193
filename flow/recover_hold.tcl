# Hold at FF and the fast corner's limits on the recovered database

source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libs FF
read_db $build_dir/recover.odb
set ::clock_tree_built 1
set ::SIGNOFF_ROLE fast

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/recover_hold.spef
read_spef $build_dir/recover_hold.spef
file delete $build_dir/recover_hold.spef
read_constraints
stage_hook constraints

# Recovery only slows cells off the clock tree, but a slower data slew can
# ask for a longer hold time at the flip-flop it reaches.
set hold 1e30
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set hold [expr {min($hold, [get_property $path slack])}]
}
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
puts [format "recovery at FF: hold %+.2f ps; violations of slew %d, capacitance %d, fanout %d" \
    $hold $slews $capacitances $fanouts]

set faults {}
if {$hold < $recover_hold_margin} {
    lappend faults [format "hold %+.2f ps below %g ps" $hold $recover_hold_margin]
}
if {$slews + $capacitances + $fanouts > 0} {
    lappend faults "[expr {$slews + $capacitances + $fanouts}] pins over their limits"
}
if {[llength $faults]} {
    error "recovery at FF: [join $faults {; }]"
}
