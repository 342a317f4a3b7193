# Cells of one level's database by the step that added them, told apart by
# the names that each step gives its cells

source [file join [file dirname [info script]] checks_common.tcl]

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
require_file $database "$level database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First match wins. Cells that match none came from synthesis.
set kinds {
    {^spare_}                 "spare cells"
    {^clkbuf_|^clkload}       "clock tree"
    {_delay[0-9]*$}           "clock root delay"
    {_clock_buffer$}          "memory clock buffers"
    {^port_buffer|^input[0-9]|^output[0-9]} "port buffers"
    {^hold[0-9]}              "hold buffers"
    {^load_slew[0-9]}         "slew and load buffers"
    {^max_length[0-9]|^wire[0-9]} "wire length buffers"
    {^rebuffer[0-9]|^split[0-9]|^clone[0-9]} "setup buffers and copies"
    {^scan_}                  "scan enable buffers"
    {_removal[0-9]+$}         "reset removal buffers"
}
set count {}
set area {}
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} {
        continue
    }
    set kind ""
    if {[string match TIE* [$master getName]] && ![string match spare_* [$inst getName]]} {
        set kind "tie cells"
    } else {
        foreach {pattern label} $kinds {
            if {[regexp $pattern [$inst getName]]} {
                set kind $label
                break
            }
        }
    }
    if {$kind eq ""} {
        set kind "synthesized logic and registers"
    }
    dict incr count $kind
    dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

say "$level cells by kind: $database"
set total 0
foreach kind [lsort [dict keys $count]] {
    say [format "  %-34s %7d  %9.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
    incr total [dict get $count $kind]
}
say [format "  %-34s %7d" total $total]
if {!$total} {
    check_failed "no cells counted"
}
set spares [expr {[dict exists $count "spare cells"] ? [dict get $count "spare cells"] : 0}]
say [format "  %-34s %7d" "total without spare cells" [expr {$total - $spares}]]

# Spare cells in use: a gate or flip-flop with an input off its group's
# tie-low net, or a tie-high cell that drives a net. The tie-low cells hold
# the unused ones and are counted with them.
set used {}
set unused 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]] || ![counted_cell [$inst getMaster]]} {
        continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![string match spare_*_low [$net getName]]} {
            set in_use 1
        }
        if {[string match TIEHI* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
            set in_use 1
        }
    }
    if {$in_use} {
        dict lappend used [[$inst getMaster] getName] [$inst getName]
    } else {
        incr unused
    }
}
set in_use [llength [concat {*}[dict values $used]]]
say [format "  %-34s %7d" "spare cells in use" $in_use]
dict for {master names} $used {
    say [format "    %-32s %7d  %s" $master [llength $names] [lsort -dictionary $names]]
}
say [format "  %-34s %7d" "spare cells unused" $unused]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    if {$in_use != $::env(CHECK_SPARES_USED)} {
        check_failed "$in_use spare cells in use, not the $::env(CHECK_SPARES_USED) of the change"
    }
}

# Bounds where the level sets them
set holds [expr {[dict exists $count "hold buffers"] ? [dict get $count "hold buffers"] : 0}]
if {[info exists ::env(CHECK_MAX_HOLD)] && $::env(CHECK_MAX_HOLD) ne ""} {
    if {$holds > $::env(CHECK_MAX_HOLD)} {
        check_failed "$holds hold buffers, over the bound of $::env(CHECK_MAX_HOLD)"
    }
}
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
    if {$spares != $::env(CHECK_SPARES)} {
        check_failed "$spares spare cells, not the $::env(CHECK_SPARES) planned"
    }
}
report_verdict
