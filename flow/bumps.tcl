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

proc strap_centers {net layer} {
    global dbu
    set centers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$box getDX] < [$box getDY]} {
                lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            } else {
                lappend centers [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    lsort -real -unique $centers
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
    set columns [every [strap_centers $net $bump_layer] [expr {$bump_margin + $shift}] $bump_pitch]
    set rows [every [strap_centers $net $bump_row_layer] [expr {$bump_margin + $shift}] $bump_pitch]
    set points {}
    foreach x $columns {
        foreach y $rows {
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
    puts "$name: [llength $columns] x [llength $rows] bumps"
}
close $out
