# Power of the spare cells at TT: leakage of every spare, and the clock
# pin's internal power of the spare flip-flops, which the tree clocks in
# every cycle, a report for the run records

source [file join [file dirname [info script]] checks_common.tcl]

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set lane_views $::env(CHECK_LANE_VIEWS)
require_file $database "$level database"
read_kit_libs TT
read_liberty $lane_views/hsr_lane_tt.lib
read_db $database
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) typical
read_sdc constraints/hsr.func.sdc

set spares [get_cells -quiet spare_*]
if {![llength $spares]} {
    check_failed "no spare cells in $database"
    report_verdict
}
set corner [sta::cmd_corner]
set internal 0.0
set switching 0.0
set leakage 0.0
set flops 0
foreach cell $spares {
    lassign [sta::instance_power $cell $corner] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
    if {[string match SDF* [get_property $cell ref_name]]} {
        incr flops
    }
}
set total [lindex [sta::design_power $corner] 3]
say "$level spare cells at TT: $database"
say [format "  %d spare cells, %d of them flip-flops" [llength $spares] $flops]
say [format "  internal %.2f uW, switching %.2f uW, leakage %.4f uW" \
    [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$leakage * 1e6}]]
say [format "  %.3f%% of the level's power at default activity (%.2f mW)" \
    [expr {100.0 * ($internal + $switching + $leakage) / $total}] [expr {$total * 1e3}]]
report_verdict
