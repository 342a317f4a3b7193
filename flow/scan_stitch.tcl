# Scan chains stitched by location, and the scan enable tree

source [file dirname [info script]]/common.tcl

load_stage 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Removes a net that drives nothing, with the cells that only fed it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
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
        set driver [driver_of $net]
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

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Splits items {x y object} into count groups of near equal size, cutting
# across the longer side each time.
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

# Walks a band out from its ports and back, so that both ends of the chain
# lie on the side nearest the ports. The band is halved lengthwise, the first
# half walked in strips away from the ports and the second back toward them,
# each strip in the opposite direction to the one before.
proc walk_band {items port strip} {
    lassign $port port_x port_y
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set gap_x [expr {max([tcl::mathfunc::min {*}$xs] - $port_x, $port_x - [tcl::mathfunc::max {*}$xs], 0)}]
    set gap_y [expr {max([tcl::mathfunc::min {*}$ys] - $port_y, $port_y - [tcl::mathfunc::max {*}$ys], 0)}]
    set away [expr {$gap_x >= $gap_y ? 0 : 1}]
    set across [expr {1 - $away}]
    set near [expr {$away == 0 ? $port_x : $port_y}]

    set items [lsort -real -index $across $items]
    set middle [expr {[llength $items] / 2}]
    set order {}
    set upward 0
    foreach half [list [lrange $items 0 $middle-1] [lrange $items $middle end]] outward {1 0} {
        set strips {}
        foreach item $half {
            dict lappend strips [expr {int(abs([lindex $item $away] - $near) / $strip)}] $item
        }
        set keys [lsort -integer [dict keys $strips]]
        if {!$outward} {
            set keys [lreverse $keys]
            set upward 1
        } else {
            set upward [expr {[llength $keys] % 2}]
        }
        foreach key $keys {
            set line [lsort -real -index $across [dict get $strips $key]]
            if {!$upward} {
                set line [lreverse $line]
            }
            lappend order {*}[lmap item $line {lindex $item 2}]
            set upward [expr {!$upward}]
        }
    }
    return $order
}

proc port_location {name} {
    global dbu
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Scan flip-flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops_by_clock [clock_port $inst] $inst
    }
}
foreach clock [dict keys $flops_by_clock] {
    if {![dict exists $scan_clocks $clock]} {
        error "scan flip-flops on [expr {$clock eq "" ? "no clock port" : $clock}] have no chain"
    }
}

# Chains
# The flip-flops of one clock are cut into bands of equal count, one per
# chain, and each band is walked so that neighbours follow each other.
set report [open $build_dir/reports/scan_chains.rpt w]
dict for {clock chains} $scan_clocks {
    set items [lmap inst [dict get $flops_by_clock $clock] {concat [center $inst] [list $inst]}]
    set bands [split_by_location $items [llength $chains]]
    foreach chain $chains band $bands {
        set order [walk_band $band [port_location "scan_out\[$chain\]"] $scan_row_height]

        # No chain ends on a synchronizer stage
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![matches_any [[lindex $order $last] getName] $scan_no_end]} {
                break
            }
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$inst getName]_scan]
            }
            set previous [$output getNet]
        }

        # The port gets a net of its own, driven by a buffer from the chain's
        # end, and the constant that synthesis left on it is removed.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set constant [$port getNet]
        set out_net [odb::dbNet_create $block scan_out_$chain]
        $port disconnect
        $port connect $out_net
        remove_unloaded $constant
        set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [center [lindex $order end]] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED

        puts $report "chain $chain clock $clock length [llength $order]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
    }
}
close $report

# Scan enable tree
# Loads are grouped by location under buffers of bounded fanout, level by
# level, until the port drives few enough.
unset_dont_touch [get_nets $scan_enable_port]
set scan_enable [$block findNet $scan_enable_port]
set level 0
while 1 {
    set loads [lmap iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    if {[llength $loads] <= $scan_enable_fanout} {
        break
    }
    set items [lmap iterm $loads {concat [center [$iterm getInst]] [list $iterm]}]
    set groups [split_by_location $items [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]]
    set index 0
    foreach group $groups {
        set name scan_enable_${level}_$index
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] ${name}_buffer]
        set x 0.0
        set y 0.0
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + [lindex $item 0] / [llength $group]}]
            set y [expr {$y + [lindex $item 1] / [llength $group]}]
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    incr level
}

global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# The setup repair here may neither take buffers out nor swap pins. Run r27's
# took out scan enable buffers, which left leaves of 45 loads, and moved scan
# inputs onto nets of the same value behind functional inverters.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_scan_stitch

# Gaps that stop the flow: untimed endpoints and unconnected supply pins
tee -file $build_dir/reports/5_scan_stitch_setup.rpt {check_setup -verbose}
tee -variable untimed {check_setup -unconstrained_endpoints}
if {[regexp {unconstrained endpoints} $untimed]} {
    error "untimed endpoints, see reports/5_scan_stitch_setup.rpt"
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

save_stage 5_scan_stitch 1
