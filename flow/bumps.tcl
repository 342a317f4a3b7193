# Supply bumps of the top, as source points for sign-off's drop analysis
# Bumps stand on the crossings of each net's M9 and M8 straps, every
# bump_pitch in both directions, VSS halfway between the VDD bumps. A bump is
# a pad of bump_pad um on its strap, fed at three points along it. The
# [power] table is written to bumps.toml for the sign-off configuration.

source [file dirname [info script]]/common.tcl

read_lefs
read_db $build_dir/2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A net's straps on a layer, as a dict from center to the spans along them
proc strap_spans {net layer} {
    global dbu
    set spans {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] < [$box getDY]} {
                set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set span [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            } else {
                set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
            dict lappend spans [format %.3f $center] $span
        }
    }
    return $spans
}

proc covers {spans from to} {
    foreach span $spans {
        if {[lindex $span 0] <= $from && [lindex $span 1] >= $to} {
            return 1
        }
    }
    return 0
}

# Picks every step-th strap from the first one past start
proc every {centers start step} {
    set picked {}
    set next $start
    foreach center $centers {
        if {$center >= $next} {
            lappend picked $center
            set next [expr {$center + $step - 1.0}]
        }
    }
    return $picked
}

set out [open $build_dir/bumps.toml w]
puts $out "\[power\]"
set half [expr {$bump_pitch / 2.0}]
foreach {name shift} [list VDD 0.0 VSS $half] {
    set net [$block findNet $name]
    set column_spans [strap_spans $net $bump_layer]
    set row_spans [strap_spans $net $bump_row_layer]
    set columns [every [lsort -real [dict keys $column_spans]] [expr {$bump_margin + $shift}] $bump_pitch]
    set rows [every [lsort -real [dict keys $row_spans]] [expr {$bump_margin + $shift}] $bump_pitch]
    set points {}
    set bumps 0
    foreach x $columns {
        foreach y $rows {
            # The pad must lie wholly on its M9 strap, across its M8 strap.
            set half_pad [expr {$bump_pad / 2.0}]
            if {![covers [dict get $column_spans $x] [expr {$y - $half_pad}] [expr {$y + $half_pad}]]
                || ![covers [dict get $row_spans $y] $x $x]} {
                continue
            }
            incr bumps
            foreach offset [list [expr {-$bump_pad / 3.0}] 0.0 [expr {$bump_pad / 3.0}]] {
                lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x [expr {$y + $offset}]]
            }
        }
    }
    puts $out "sources.$name = \["
    for {set index 0} {$index < [llength $points]} {incr index 4} {
        puts $out "    [join [lrange $points $index [expr {$index + 3}]] {, }],"
    }
    puts $out "\]"
    puts "$name: $bumps bumps on [llength $columns] columns and [llength $rows] rows"
}
close $out
