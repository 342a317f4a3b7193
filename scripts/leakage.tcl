# Leakage of one level's database at the typical corner

source [file join [file dirname [info script]] checks_common.tcl]

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
require_file $database "$level database"
read_kit_libs TT
read_db $database

# Every counted cell and memory must have a Liberty cell, or its leakage
# would be silently left out. Lanes are counted at their own level.
set missing {}
set lanes 0
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} {
        incr lanes
        continue
    }
    if {[$master getName] in $memory_libs} {
        lappend memories [$inst getName]
    } elseif {![counted_cell $master]} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend missing [$master getName]
    }
}
if {[llength $missing]} {
    check_failed "no typical Liberty for [llength $missing] cells, such as [lsort -unique [lrange $missing 0 4]]"
    report_verdict
}

# Leakage is the third figure of internal, switching, leakage and total,
# first for the whole design and then for each instance.
set corner [sta::cmd_corner]
set total [lindex [sta::design_power $corner] 2]
set memory_leakage 0.0
foreach name $memories {
    set memory_leakage [expr {$memory_leakage + [lindex [sta::instance_power [get_cells $name] $corner] 2]}]
}
set cells [expr {$total - $memory_leakage}]
if {!($cells > 0)} {
    check_failed "no cell leakage"
}

say "$level: $database"
say [format "  leakage at TT: cells %.3f uW, memories %.3f uW, total %.3f uW" \
    [expr {$cells * 1e6}] [expr {$memory_leakage * 1e6}] [expr {$total * 1e6}]]
say "  [llength $memories] memories"
if {$lanes} {
    say "  $lanes lanes left out, each counted at its own level"
}
if {[info exists ::env(CHECK_RECORD)]} {
    set record [open $::env(CHECK_RECORD) a]
    puts $record [format "%s %s cells_uW %.3f memories_uW %.3f" [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S] \
        [file normalize $database] [expr {$cells * 1e6}] [expr {$memory_leakage * 1e6}]]
    close $record
}
report_verdict
