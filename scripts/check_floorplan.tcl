# Floorplan and scan targets of a placed level
# Run by the router with DESIGN and BUILD_DIR set, on CHECK_DEF (default the
# placed DEF of the level). Prints one line per check and exits 1 on a failure.

source [file join [file dirname [info script]] .. flow common.tcl]

set def $build_dir/5_scan_stitch.def
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
}
read_views
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Targets of the specification
set max_scan_enable_fanout 32
if {$design eq "hsr_lane"} {
    set max_signal_layer 6
    set expected_chains {clk {0 1 2 3}}
    set synchronizer_stages {}
} else {
    set max_signal_layer 7
    set expected_chains {clk {32 33 34 35} aclk {36}}
    set synchronizer_stages {u_core_reset.* u_axi_reset.*}
}

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlap {a_low a_high b_low b_high} {
    expr {$a_low < $b_high && $b_low < $a_high}
}

proc layer_number {name} {
    regexp {M(\d+)} $name -> number
    return $number
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc pin_box {bterm} {
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] \
                [[$shape getTechLayer] getName]]
        }
    }
    return $box
}

# Edge of the die that a pin touches
proc pin_edge {box} {
    global die_width die_height
    lassign $box x_low y_low x_high y_high
    set tolerance 0.01
    if {$x_low < $tolerance} { return left }
    if {$x_high > $die_width - $tolerance} { return right }
    if {$y_low < $tolerance} { return bottom }
    if {$y_high > $die_height - $tolerance} { return top }
    return inside
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Routing layers of the flow's settings
set top_layer [lindex [split $signal_layers -] 1]
check routing_layers [expr {[layer_number $top_layer] <= $max_signal_layer}] \
    "signal routing up to $top_layer, limit M$max_signal_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        set box [pin_box $bterm]
        if {$box eq "" || [layer_number [lindex $box 4]] > $max_signal_layer} {
            lappend high_pins [$bterm getName]
        }
    }
}
check pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above M$max_signal_layer or unplaced [lrange $high_pins 0 4]"

# Scan chains
# Each chain is traced back from its scan_out port along SI. Every scan
# flip-flop must be on exactly one chain of its own clock.
# The settings' scan_stage_flops are plain registers that are chain stages
# themselves.
set scan_flops {}
set plain_flops 0
set stage_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^DFFH} $master]} {
        set stage 0
        foreach pattern $scan_stage_flops {
            if {[string match $pattern [$inst getName]]} {
                set stage 1
            }
        }
        if {$stage} {
            incr stage_flops
        } else {
            incr plain_flops
        }
    }
}
check scan_swap [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flip-flops, $stage_flops chain stage registers, $plain_flops other plain rising-edge flip-flops left"

set on_chain {}
set chain_lengths {}
set lengths_by_clock {}
set chain_faults {}
dict for {clock chains} $expected_chains {
    foreach chain $chains {
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        if {$out_port eq "NULL" || $in_port eq "NULL"} {
            lappend chain_faults "chain $chain has no ports"
            continue
        }
        set in_net [$in_port getNet]
        set driver [driver_of [$out_port getNet]]
        while {$driver ne "NULL" && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                set driver NULL
                break
            }
            set driver [driver_of [$input getNet]]
        }
        set length 0
        set last ""
        while {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set driver [driver_of [[$inst findITerm A] getNet]]
                continue
            }
            if {![string match SDFH* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
                lappend chain_faults "chain $chain passes [$inst getName]"
                break
            }
            if {$last eq ""} {
                set last [$inst getName]
            }
            if {[dict exists $on_chain [$inst getName]]} {
                lappend chain_faults "chain $chain meets [$inst getName] twice"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set flop_clock [clock_port [$inst findITerm CLK]]
            if {$flop_clock ne $clock} {
                lappend chain_faults "chain $chain of $clock holds [$inst getName] on '$flop_clock'"
            }
            set net [[$inst findITerm SI] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $chain breaks at [$inst getName]"
                break
            }
            if {$net eq $in_net} {
                break
            }
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                lappend chain_faults "chain $chain does not reach scan_in\[$chain\]"
            }
        }
        foreach pattern $synchronizer_stages {
            if {[string match $pattern $last]} {
                lappend chain_faults "chain $chain ends on synchronizer stage $last"
            }
        }
        lappend chain_lengths $length
        dict lappend lengths_by_clock $clock $length
    }
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
check scan_chains [expr {![llength $chain_faults] && $missing == 0}] \
    "[llength $chain_lengths] chains of $chain_lengths flip-flops, $missing scan flip-flops on no chain [lrange $chain_faults 0 3]"
set spread 0
dict for {clock lengths} $lengths_by_clock {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths])}]
}
check scan_balance [expr {[llength $chain_lengths] && $spread <= 1 + 0.01 * [tcl::mathfunc::max {*}$chain_lengths]}] \
    "chains of one clock differ by up to $spread"

# Scan enable tree: buffers only, bounded fanout, every SE pin reached
set reached 0
set blocks 0
set worst_fanout 0
set tree_faults {}
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_en"} {
                incr blocks
            } else {
                lappend tree_faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        set worst_fanout [expr {max($worst_fanout, $loads)}]
    }
    set nets $next
    incr levels
}
set se_pins 0
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se ne "NULL"} {
        incr se_pins
    }
}
check scan_enable_tree [expr {$reached == $se_pins && $worst_fanout <= $max_scan_enable_fanout && ![llength $tree_faults]}] \
    "$reached of $se_pins SE pins and $blocks blocks reached in $levels levels, largest fanout $worst_fanout (limit $max_scan_enable_fanout), other loads [lrange $tree_faults 0 3]"

if {$design eq "hsr_lane"} {
    # Outline from the synthesized area at 54%, with the slot's aspect
    set fp [open $build_dir/reports/floorplan.rpt]
    regexp {synthesized cell area ([0-9.]+)} [read $fp] -> cell_area
    close $fp
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {$cell_area / $core_area}]
    check utilization [expr {abs($start - 0.54) <= 0.01}] \
        "[format %.1f [expr {100 * $start}]]% of the core from [format %.0f $cell_area] um2 synthesized"
    set aspect [expr {$die_height / $die_width}]
    check aspect [expr {abs($aspect / (118.0 / 58.0) - 1) <= 0.05}] \
        "[format %.2f $die_width] x [format %.2f $die_height] um, height over width [format %.3f $aspect]"

    # Every signal pin on the spine edge, supply pins on M6
    set wrong {}
    set supply {}
    foreach bterm [$block getBTerms] {
        set box [pin_box $bterm]
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supply [lindex $box 4]
        } elseif {$box eq "" || [pin_edge $box] ne "right"} {
            lappend wrong [$bterm getName]
        }
    }
    check pin_side [expr {![llength $wrong]}] "[llength $wrong] signal pins off the east edge [lrange $wrong 0 4]"
    check supply_pins [expr {[llength $supply] == 2 && [lsort -unique $supply] eq "M6"}] "supply pins on [lsort -unique $supply]"

    # Feeder bands on M6: a third of the tracks, blocked to the lane's own
    # routing and free of its supply straps and pins
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend bands [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
    set band_height 0.0
    foreach band $bands {
        set band_height [expr {$band_height + [lindex $band 1] - [lindex $band 0]}]
    }
    set share [expr {$band_height / $die_height}]
    check feeder_bands [expr {[llength $bands] > 0 && abs($share - 1.0 / 3) <= 0.03}] \
        "[llength $bands] bands over [format %.1f [expr {100 * $share}]]% of the height"
    set intruders 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M6"} {
                    continue
                }
                foreach band $bands {
                    if {[overlap [um [$wire yMin]] [um [$wire yMax]] {*}$band]} {
                        incr intruders
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set box [pin_box $bterm]
        if {$box ne "" && [lindex $box 4] eq "M6"} {
            foreach band $bands {
                if {[overlap [lindex $box 1] [lindex $box 3] {*}$band]} {
                    incr intruders
                }
            }
        }
    }
    check band_keepout [expr {$intruders == 0}] "$intruders supply shapes or pins on M6 inside the bands"
} else {
    check aspect [expr {abs($die_width / $die_height - 1.5) <= 0.01}] \
        "[format %.2f $die_width] x [format %.2f $die_height] um"

    # Macros by kind, with the side their pins face
    set lanes {}
    set banks {}
    set buffers {}
    set faces {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pins_x {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        }
        set mean [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
        dict set faces [$inst getName] [expr {$mean > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
        switch [$master getName] {
            hsr_lane { dict set lanes [$inst getName] $box }
            fakeregfile_128x64 { dict set banks [$inst getName] $box }
            fakeram7_64x256 { dict set buffers [$inst getName] $box }
        }
    }
    check macro_count [expr {[dict size $lanes] == 8 && [dict size $banks] == 8 && [dict size $buffers] == 2}] \
        "[dict size $lanes] lanes, [dict size $banks] span banks, [dict size $buffers] visibility buffers"

    # Lanes: west and east of the spine, pins toward it, two rows
    set middle [expr {[$die xMax] / 2.0}]
    set wrong {}
    set spine_west 0
    set spine_east [$die xMax]
    set rows {}
    dict for {name box} $lanes {
        set west [expr {[$box xMax] < $middle}]
        set expected_west [expr {$name in {u_lane0 u_lane1 u_lane4 u_lane5}}]
        set face [dict get $faces $name]
        if {$west != $expected_west || $face ne ($west ? "east" : "west")} {
            lappend wrong "$name faces $face"
        }
        if {$west} {
            set spine_west [expr {max($spine_west, [$box xMax])}]
        } else {
            set spine_east [expr {min($spine_east, [$box xMin])}]
        }
        dict lappend rows [$box yMin] $name
    }
    check lane_sides [expr {![llength $wrong] && [dict size $rows] == 2}] \
        "[dict size $rows] rows, lanes off side or facing away: $wrong"

    # Channels between neighbouring lanes: at most 10 um and free of cells
    set channels {}
    dict for {name box} $lanes {
        dict for {other other_box} $lanes {
            if {([$box xMax] < $middle) != ([$other_box xMax] < $middle)} {
                continue
            }
            if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] && [$other_box xMin] >= [$box xMax]} {
                lappend channels [list [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]
            }
            if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] && [$other_box yMin] >= [$box yMax]} {
                lappend channels [list [$box xMin] [$box yMax] [$box xMax] [$other_box yMin]]
            }
        }
    }
    set widest 0
    foreach channel $channels {
        lassign $channel x_low y_low x_high y_high
        set widest [expr {max($widest, min([um [expr {$x_high - $x_low}]], [um [expr {$y_high - $y_low}]]))}]
    }
    set inside 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach channel $channels {
            lassign $channel x_low y_low x_high y_high
            if {[overlap [$box xMin] [$box xMax] $x_low $x_high] && [overlap [$box yMin] [$box yMax] $y_low $y_high]} {
                incr inside
            }
        }
    }
    check channels [expr {[llength $channels] == 8 && $widest <= 10.0 && $inside == 0}] \
        "[llength $channels] channels, widest [format %.2f $widest] um, $inside cells in them"

    # Memories: in the spine, banks above the buffers, pins facing the lanes
    # (banks) or each other (buffers), and a clear halo round each
    set wrong {}
    set lowest_bank [$die yMax]
    set highest_buffer 0
    dict for {name box} [dict merge $banks $buffers] {
        if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
            lappend wrong "$name outside the spine"
        }
        set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle}]
        set face [dict get $faces $name]
        if {[dict exists $banks $name]} {
            set lowest_bank [expr {min($lowest_bank, [$box yMin])}]
            regexp {u_bank(\d)} $name -> index
            set lane_box [dict get $lanes u_lane$index]
            if {$face ne ($west ? "west" : "east") || ![overlap [$box yMin] [$box yMax] [$lane_box yMin] [$lane_box yMax]]
                || $west != ([$lane_box xMax] < $middle)} {
                lappend wrong "$name faces $face or is not beside u_lane$index"
            }
        } else {
            set highest_buffer [expr {max($highest_buffer, [$box yMax])}]
            if {$face ne ($west ? "east" : "west")} {
                lappend wrong "$name faces $face"
            }
        }
    }
    if {$lowest_bank < $highest_buffer} {
        lappend wrong "banks reach below the buffers' top"
    }
    check memories [expr {![llength $wrong]}] "memories misplaced or facing away: $wrong"

    set halo [expr {round(1.0 * $dbu)}]
    set crowded 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict for {name memory} [dict merge $banks $buffers] {
            if {[overlap [$box xMin] [$box xMax] [expr {[$memory xMin] - $halo}] [expr {[$memory xMax] + $halo}]]
                && [overlap [$box yMin] [$box yMax] [expr {[$memory yMin] - $halo}] [expr {[$memory yMax] + $halo}]]} {
                incr crowded
            }
        }
    }
    check memory_halos [expr {$crowded == 0}] "$crowded cells within 1 um of a memory"

    # Room for hold buffers: the 6 um strip before each memory's pin edge
    # at most 40% full
    set depth [expr {round(6.0 * $dbu)}]
    set fullest 0.0
    dict for {name memory} [dict merge $banks $buffers] {
        if {[dict get $faces $name] eq "west"} {
            set strip [list [expr {[$memory xMin] - $depth}] [$memory yMin] [$memory xMin] [$memory yMax]]
        } else {
            set strip [list [$memory xMax] [$memory yMin] [expr {[$memory xMax] + $depth}] [$memory yMax]]
        }
        lassign $strip x_low y_low x_high y_high
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set width [expr {min([$box xMax], $x_high) - max([$box xMin], $x_low)}]
            set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
            if {$width > 0 && $height > 0} {
                set used [expr {$used + double($width) * $height}]
            }
        }
        set fullest [expr {max($fullest, $used / (double($x_high - $x_low) * ($y_high - $y_low)))}]
    }
    check pin_room [expr {$fullest <= 0.4}] "fullest strip before a memory's pins [format %.0f [expr {100 * $fullest}]]% used"

    # Pins: north and south within the spine, west and east on the central
    # channel
    set channel_high [lindex [lsort -real [lmap {name box} $lanes {expr {[$box yMin] > [$die yMax] / 2 ? [$box yMin] : [$die yMax]}}]] 0]
    set channel_low [lindex [lsort -real -decreasing [lmap {name box} $lanes {expr {[$box yMax] < [$die yMax] / 2 ? [$box yMax] : 0}}]] 0]
    set wrong {}
    set counts {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set box [pin_box $bterm]
        set edge [expr {$box eq "" ? "none" : [pin_edge $box]}]
        switch -glob $name {
            spn_* - clk - rst_n { set expected top }
            res_* { set expected bottom }
            s_axi_* - aclk - aresetn { set expected left }
            default { set expected right }
        }
        dict incr counts $expected
        if {$edge ne $expected} {
            lappend wrong "$name on $edge"
            continue
        }
        lassign $box x_low y_low x_high y_high
        if {$edge in {top bottom} && ($x_low < [um $spine_west] || $x_high > [um $spine_east])} {
            lappend wrong "$name beyond the spine"
        }
        if {$edge in {left right} && ($y_low < [um $channel_low] || $y_high > [um $channel_high])} {
            lappend wrong "$name off the central channel"
        }
    }
    check pin_sides [expr {![llength $wrong]}] "pins by edge $counts, misplaced [llength $wrong]: [lrange $wrong 0 4]"

    # Grid: supply pins on M9, and vias down to every lane's M6 pins and
    # every memory's M4 pins
    set supply {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supply [lindex [pin_box $bterm] 4]
        }
    }
    set landings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom ni {M4 M6}} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict for {name macro} [dict merge $lanes $banks $buffers] {
                    if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
                        dict set landings "$name [$net getName] $bottom" 1
                    }
                }
            }
        }
    }
    set missing {}
    dict for {name macro} [dict merge $lanes $banks $buffers] {
        set layer [expr {[dict exists $lanes $name] ? "M6" : "M4"}]
        foreach net {VDD VSS} {
            if {![dict exists $landings "$name $net $layer"]} {
                lappend missing "$name $net"
            }
        }
    }
    check grid [expr {[lsort -unique $supply] eq "M9" && ![llength $missing]}] \
        "supply pins on [lsort -unique $supply], macros without a via to their pins: $missing"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
