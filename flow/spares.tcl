# Spare cell groups for later metal-only changes, after placement

source [file dirname [info script]]/common.tcl

load_stage 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Splits items {x y object} into count groups of near equal size, cutting
# across the longer side each time
proc split_by_location {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width > $height ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set left [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $left / $count)}]
    concat [split_by_location [lrange $items 0 $cut-1] $left] \
        [split_by_location [lrange $items $cut end] [expr {$count - $left}]]
}

# Clock port of a flip-flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# The top's own cells, where its logic is placed
set own {}
set synthesized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lappend own [concat [center $inst] [list $inst]]
    if {![regexp {^(hold|load_slew|max_length|wire|rebuffer|split|clone|port_buffer|input|output)[0-9]} [$inst getName]]} {
        incr synthesized
    }
}

# Groups
# One group for each spare_group_share of the top's synthesized cells, each
# at the middle of an equal share of the own cells, so that groups stand
# where the logic is dense.
set group_count [expr {max(1, round($synthesized * $spare_share / [llength $spare_group_cells]))}]
set parts [split_by_location $own $group_count]
set tie_master [$db findMaster $spare_tie_cell]
set report [open $build_dir/reports/spares.rpt w]
puts $report "spare groups $group_count of [llength $spare_group_cells] cells, for $synthesized synthesized cells"

# The scan enable's net is held from placement on, for its own tree.
unset_dont_touch [get_nets $scan_enable_port]
set group 0
set centers {}
foreach part $parts {
    set xs [lsort -real [lmap item $part {lindex $item 0}]]
    set ys [lsort -real [lmap item $part {lindex $item 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]

    # The part's most common clock among its flip-flops
    set clocks {}
    foreach item $part {
        set inst [lindex $item 2]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict incr clocks [clock_port $inst]
        }
    }
    set clock $spare_default_clock
    set most 0
    dict for {name count} $clocks {
        if {$name ne "" && $count > $most} {
            set clock $name
            set most $count
        }
    }

    set prefix ${spare_prefix}${group}_
    set tie [odb::dbInst_create $block $tie_master ${prefix}tie_low]
    set low [odb::dbNet_create $block ${prefix}low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    set index 0
    foreach cell $spare_group_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}$index]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch -- [[$iterm getMTerm] getName] {
                CLK {$iterm connect [[$block findBTerm $clock] getNet]}
                SE {$iterm connect [[$block findBTerm $scan_enable_port] getNet]}
                SI {}
                default {$iterm connect $low}
            }
        }
        incr index
    }
    set_dont_touch [get_nets [$low getName]]
    foreach inst $cells {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![string match SDF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts $report [format "group %d at (%.1f, %.1f) um, clock %s, for %d own cells" $group $x $y $clock [llength $part]]
    lappend centers [list $x $y]
    incr group
}

set_dont_touch [get_nets $scan_enable_port]
global_connect
detailed_placement
check_placement -verbose

# Reach: the farthest any own cell lies from the centre of its nearest
# group, over the spine between the lanes, and over every own cell, which
# takes in the port and scan registers by the lanes' far edges
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hsr_lane"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}
set spine_west [expr {double($spine_west) / $dbu}]
set spine_east [expr {double($spine_east) / $dbu}]
foreach area {spine all} {
    set farthest 0.0
    set total 0.0
    set count 0
    foreach item $own {
        lassign $item x y
        if {$area eq "spine" && ($x < $spine_west || $x > $spine_east)} {
            continue
        }
        set nearest 1e30
        foreach center $centers {
            lassign $center gx gy
            set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
        set total [expr {$total + $nearest}]
        incr count
    }
    set reach [format "reach of the groups over %s (%d own cells): farthest %.1f um, mean %.1f um (Manhattan)" \
        [expr {$area eq "spine" ? [format "the spine, x %.1f to %.1f um" $spine_west $spine_east] : "every own cell"}] \
        $count $farthest [expr {$total / $count}]]
    puts $report $reach
    puts $reach
}
close $report

estimate_parasitics -placement
report_stage 4_place_spares

save_stage 4_place
