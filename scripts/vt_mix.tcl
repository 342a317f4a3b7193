# Share of SLVT, LVT and RVT cells in one level's database

source [file join [file dirname [info script]] checks_common.tcl]

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
require_file $database "$level database"
read_db $database

set max_slvt 35.0
set min_rvt 30.0

set counts {SL 0 L 0 R 0}
set unknown {}
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} {
        incr skipped
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown [$master getName]
    }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
say "$level: $database"
say "  $total cells counted, $skipped left out (taps, fillers, decaps, memories, lanes)"
if {[llength $unknown]} {
    check_failed "[llength $unknown] cells of no known Vt, such as [lsort -unique [lrange $unknown 0 4]]"
}
if {$total == 0} {
    check_failed "no cells counted"
    report_verdict
}

set shares {}
foreach {vt name} {SL SLVT L LVT R RVT} {
    set share [expr {100.0 * [dict get $counts $vt] / $total}]
    dict set shares $name $share
    say [format "  %-5s %7d  %5.1f%%" $name [dict get $counts $vt] $share]
}
if {[dict get $shares SLVT] > $max_slvt} {
    check_failed [format "SLVT %.1f%% is above %.0f%%" [dict get $shares SLVT] $max_slvt]
}
if {[dict get $shares RVT] < $min_rvt} {
    check_failed [format "RVT %.1f%% is below %.0f%%" [dict get $shares RVT] $min_rvt]
}
report_verdict
