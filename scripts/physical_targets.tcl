# Utilization, channels and clock trees of one level's database
# CHECK_PART picks one: utilization (a lane's floorplan), channels (the top)
# or clocks (a routed database, at CHECK_CORNER).

source [file join [file dirname [info script]] checks_common.tcl]

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set part $::env(CHECK_PART)
require_file $database "$level database"

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Lane utilization at floorplan
if {$part eq "utilization"} {
    read_db $database
    set block [ord::get_db_block]
    set target 54.0
    set tolerance 1.0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[counted_cell $master]} {
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $area / $core_area}]
    say "$level utilization at floorplan: $database"
    say [format "  %.1f%%, %.0f um2 of cells in %.0f um2 of core, target %.0f%% +/- %.0f" \
        $utilization $area $core_area $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
        check_failed [format "utilization %.1f%% is off the %.0f%% start" $utilization $target]
    }
    report_verdict
}

# Plain channels between neighbouring lanes at the top
# Two lanes face each other across a channel when their boxes overlap in one
# direction and no other lane or macro lies between them.
if {$part eq "channels"} {
    read_db $database
    set block [ord::get_db_block]
    set max_width 10.0
    set lanes {}
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend blocks $corners
            if {[[$inst getMaster] getName] eq $lane_master} {
                dict set lanes [$inst getName] $corners
            }
        }
    }
    say "$level channels: $database"
    if {[dict size $lanes] != 8} {
        check_failed "[dict size $lanes] lanes placed, 8 expected"
        report_verdict
    }

    set channels {}
    foreach first [lsort [dict keys $lanes]] {
        lassign [dict get $lanes $first] ax0 ay0 ax1 ay1
        foreach second [lsort [dict keys $lanes]] {
            lassign [dict get $lanes $second] bx0 by0 bx1 by1
            if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                set region [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
                set region [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            } else {
                continue
            }
            lassign $region x0 y0 x1 y1
            set blocked 0
            foreach other $blocks {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend channels [list "$first-$second" $region]
            }
        }
    }

    # Standard cells inside a channel, taps and fillers included
    foreach channel $channels {
        lassign $channel name region
        lassign $region x0 y0 x1 y1
        set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
        set cells 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                incr cells
            }
        }
        say [format "  %-16s %5.2f um wide, %d cells" $name $width $cells]
        if {$width > $max_width} {
            check_failed [format "channel %s is %.2f um, above %.0f um" $name $width $max_width]
        }
        if {$cells} {
            check_failed "channel $name holds $cells cells"
        }
    }
    if {[llength $channels] != 8} {
        check_failed "[llength $channels] channels between lanes, 8 expected"
    }
    report_verdict
}

# Clock trees
# Insertion delay is the propagated clock arrival at each register's clock
# pin, without derates. Skew here is the spread over all registers of a tree.
if {$part eq "clocks"} {
    set corner $::env(CHECK_CORNER)
    set sdc constraints/$level.func.sdc
    read_kit_libs $corner
    read_db $database
    set ::clock_tree_built 1
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    # A database without wires, before routing, gets placement estimates
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        # Timing reads the extraction back from SPEF, as not every tool
        # annotates it in place.
        set spef $::env(CHECK_WORK)/${level}_$corner.spef
        file mkdir $::env(CHECK_WORK)
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        set parasitics "extracted from the routed database"
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement, as the database is not routed"
    }
    say "$level at $corner: $database, parasitics $parasitics"

    set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW_PS)] ? $::env(CHECK_MAX_SKEW_PS) : ""}]
    set max_insertion [expr {[info exists ::env(CHECK_MAX_INSERTION_PS)] ? $::env(CHECK_MAX_INSERTION_PS) : ""}]
    if {$max_skew eq "" && $max_insertion eq ""} {
        say "  no bound set for skew or insertion"
    }
    # Clock gates stand inside the tree, ahead of their registers, so they
    # are counted apart from the registers.
    set means {}
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set registers [all_registers -edge_triggered -clock $name]
        set gates [get_cells -quiet -filter "is_clock_gate" $registers]
        if {[llength $gates]} {
            set gate_arrivals [lsort -real [lmap pin [get_pins -of_objects $gates -filter "is_register_clock"] {
                get_property $pin arrival_max_rise
            }]]
            say [format "  %-5s %6d clock gates  clock pin min %6.1f max %6.1f ps" \
                $name [llength $gates] [lindex $gate_arrivals 0] [lindex $gate_arrivals end]]
            set registers [get_cells -quiet -filter "!is_clock_gate" $registers]
        }
        set arrivals {}
        foreach pin [get_pins -quiet -of_objects $registers -filter "is_register_clock"] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                check_failed "$name: no arrival at [get_full_name $pin]"
                continue
            }
            lappend arrivals $arrival
        }
        if {![llength $arrivals]} {
            check_failed "$name: no registers"
            continue
        }
        set arrivals [lsort -real $arrivals]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$high - $low}]
        say [format "  %-5s %6d registers  insertion min %6.1f max %6.1f mean %6.1f ps  skew %6.1f ps" \
            $name [llength $arrivals] $low $high $mean $skew]
        if {$max_skew ne "" && $skew > $max_skew} {
            check_failed [format "%s skew %.1f ps is above %s ps" $name $skew $max_skew]
        }
        if {$max_insertion ne "" && $high > $max_insertion} {
            check_failed [format "%s insertion %.1f ps is above %s ps" $name $high $max_insertion]
        }
        dict set means $name $mean
    }

    # Local skew: capture less launch arrival on the worst setup path into
    # every register, by the pair of clocks that the path joins
    set skews {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        # Paths from or to ports have no register at that end
        if {[catch {get_cells -of_objects [get_property $path startpoint]} launch_cell]
            || [catch {get_cells -of_objects [get_property $path endpoint]} capture_cell]} {
            continue
        }
        set launch_pin [get_pins -quiet -of_objects $launch_cell -filter "is_register_clock"]
        set capture_pin [get_pins -quiet -of_objects $capture_cell -filter "is_register_clock"]
        if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1} {
            continue
        }
        set pair "[get_name [get_property $path startpoint_clock]]>[get_name [get_property $path endpoint_clock]]"
        dict lappend skews $pair [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_max_rise]}]
    }
    dict for {pair values} $skews {
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        say [format "  local skew %-9s %6d paths  min %6.1f mean %6.1f max %6.1f ps" \
            $pair [llength $values] [lindex $values 0] $mean [lindex $values end]]
    }

    # Each level's register insertion goes to CHECK_WORK, so that the top
    # can add a lane's own insertion to the arrival at the lane's clock pin.
    set record $::env(CHECK_WORK)/${level}_$corner.insertion
    file mkdir $::env(CHECK_WORK)
    set fp [open $record w]
    puts $fp $means
    close $fp

    # The top's clock at the lanes' pins, where each lane's own tree starts
    set lane_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $lane_master" *] -filter "name == clk"]
    if {[llength $lane_pins]} {
        set arrivals [lsort -real [lmap pin $lane_pins {get_property $pin arrival_max_rise}]]
        say [format "  clk at %d lane pins  min %6.1f max %6.1f ps" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
        set lane_record $::env(CHECK_WORK)/${lane_master}_$corner.insertion
        if {![file exists $lane_record]} {
            check_failed "no insertion of the lane at $corner in $lane_record"
            report_verdict
        }
        set fp [open $lane_record]
        set lane_mean [dict get [read $fp] clk]
        close $fp
        set top_mean [dict get $means clk]
        foreach pin $lane_pins {
            set register_mean [expr {[get_property $pin arrival_max_rise] + $lane_mean}]
            say [format "  %-8s lane registers at %6.1f ps (pin %6.1f + lane %6.1f), %+6.1f ps from the top's mean" \
                [get_name [get_cells -of_objects $pin]] $register_mean [get_property $pin arrival_max_rise] $lane_mean \
                [expr {$register_mean - $top_mean}]]
        }
    }
    report_verdict
}

say "unknown part $part"
say "FAIL"
exit 1
