# Leakage recovery on the routed database: LVT and SLVT cells become RVT
# wherever setup at SS and the electrical limits allow

source [file dirname [info script]]/common.tcl

# Setup is judged with the slow corner alone, as at sign-off, because the
# port delays count from the registers' mean clock arrival, which moves with
# the corners loaded. Hold is checked at FF in a session of its own
# (recover_hold.tcl).
read_views
read_db $build_dir/$routed_stage.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# The twins share their layout and pins, so no wire changes and one
# extraction serves the whole stage. The constraints are read after the
# wires, because the port delays' reference pins are chosen on the clock
# tree as it is timed at that moment. Chosen without wires, they moved the
# top's worst setup by 4 to 9 ps.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/recover.spef
read_spef $build_dir/recover.spef
file delete $build_dir/recover.spef
read_constraints
stage_hook constraints

# Figures
proc vt_counts {} {
    set counts {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc vt_summary {counts} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of %d cells" \
        [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}] $total
}

proc worst_setup {} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# The scan enable is constant in this mode, which hides its tree's slews, so
# its case analysis is lifted for this count.
proc slew_violations_in_shift {} {
    global scan_enable_port
    unset_case_analysis [get_ports $scan_enable_port]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports $scan_enable_port]
    return $count
}

# Limit counts are Liberty's. The slew margin is set as the design's limit
# for one count and then raised out of the way, since SDC cannot remove a
# limit.
proc report_figures {label} {
    global recover_slew_limit
    set figures [dict create \
        counts [vt_counts] setup [worst_setup] \
        limits [limit_violations] shift_slews [slew_violations_in_shift]]
    set_max_transition $recover_slew_limit [current_design]
    dict set figures margin_slews [sta::max_slew_violation_count]
    set_max_transition 1e9 [current_design]
    puts "recovery $label: [vt_summary [dict get $figures counts]]"
    puts [format "recovery %s: setup at SS %+.2f ps" $label [dict get $figures setup]]
    lassign [dict get $figures limits] slews capacitances fanouts
    puts [format "recovery %s: violations of slew %d, capacitance %d, fanout %d; slews over %g ps %d, with the scan enable free %d" \
        $label $slews $capacitances $fanouts $recover_slew_limit [dict get $figures margin_slews] \
        [dict get $figures shift_slews]]
    return $figures
}

set entering [report_figures entering]

# Candidates
# Clock tree cells and cells held constant by the mode stay as they are.
proc cell_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

set candidates {}
set kept_clock 0
set kept_constant 0
set no_twin 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        incr no_twin
        continue
    }
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {[llength [lmap pin $outputs {if {[sta::is_clock $pin]} {set pin} else continue}]]} {
        incr kept_clock
        continue
    }
    if {[llength [lmap pin $outputs {if {[sta::pin_sim_logic_value $pin] ne "X"} {set pin} else continue}]]} {
        incr kept_constant
        continue
    }
    lappend candidates [list [$inst getName] [$master getName] [$twin getName] [cell_slack [$inst getName]]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "recovery: [llength $candidates] candidates; kept: $kept_clock clock tree cells, $kept_constant constant cells, $no_twin without an RVT twin"

# Floors
# A level that enters below the margin must not lose more.
set setup_floor [expr {min([dict get $entering setup], $recover_setup_margin)}]
set_max_transition $recover_slew_limit [current_design]
lassign [limit_violations] slew_floor capacitance_floor fanout_floor

# Swaps
# A swap only slows its own cell, so a path that it hurts passes through it.
# After each batch the swapped cells whose worst slack fell below the margin
# go back. The whole design is then timed, and a batch that still breaks a
# floor is split in halves.
proc swap {cells to} {
    foreach cell $cells {
        lassign $cell name low high
        replace_cell $name [expr {$to eq "high" ? $high : $low}]
    }
}

proc floors_held {} {
    global setup_floor slew_floor capacitance_floor fanout_floor
    lassign [limit_violations] slews capacitances fanouts
    expr {[worst_setup] >= $setup_floor
        && $slews <= $slew_floor && $capacitances <= $capacitance_floor && $fanouts <= $fanout_floor}
}

proc try_swap {cells} {
    global recover_setup_margin
    swap $cells high
    while {[llength $cells]} {
        set late {}
        set kept {}
        foreach cell $cells {
            if {[cell_slack [lindex $cell 0]] < $recover_setup_margin} {
                lappend late $cell
            } else {
                lappend kept $cell
            }
        }
        if {![llength $late]} {
            break
        }
        swap $late low
        set cells $kept
    }
    if {![llength $cells] || [floors_held]} {
        return $cells
    }
    swap $cells low
    if {[llength $cells] == 1} {
        return {}
    }
    set half [expr {[llength $cells] / 2}]
    concat [try_swap [lrange $cells 0 [expr {$half - 1}]]] [try_swap [lrange $cells $half end]]
}

# Each pass takes the cells left by the one before, in smaller batches and
# ordered by their present slack.
set swapped {}
set left $candidates
foreach batch $recover_batches {
    set tried {}
    foreach cell $left {
        set slack [cell_slack [lindex $cell 0]]
        if {$slack >= $recover_setup_margin} {
            lappend tried [lreplace $cell 3 3 $slack]
        }
    }
    set tried [lsort -real -decreasing -index 3 $tried]
    set accepted {}
    for {set first 0} {$first < [llength $tried]} {incr first $batch} {
        lappend accepted {*}[try_swap [lrange $tried $first [expr {$first + $batch - 1}]]]
    }
    lappend swapped {*}$accepted
    set names [dict create]
    foreach cell $accepted {
        dict set names [lindex $cell 0] 1
    }
    set left [lmap cell $left {if {[dict exists $names [lindex $cell 0]]} continue else {set cell}}]
    puts "recovery: batches of $batch, [llength $tried] tried, [llength $accepted] swapped"
}
puts "recovery: [llength $swapped] cells swapped to RVT, [llength $left] left"

# The port delays follow the registers' mean clock arrival, which swapped
# flip-flops move, and another register's clock pin may then be the nearest
# to it. The constraints are read again on the recovered database, and swaps
# that fall below the margin there go back.
for {set round 1} {$round <= 5} {incr round} {
    read_constraints
    stage_hook constraints
    set late {}
    set kept {}
    foreach cell $swapped {
        if {[cell_slack [lindex $cell 0]] < $recover_setup_margin} {
            lappend late $cell
        } else {
            lappend kept $cell
        }
    }
    puts [format "recovery: constraints read again, setup at SS %+.2f ps, %d swaps below the margin" \
        [worst_setup] [llength $late]]
    if {![llength $late]} {
        break
    }
    swap $late low
    set swapped $kept
}
puts "recovery: [llength $swapped] swaps kept"

# Final check, on constraints read afresh
read_constraints
stage_hook constraints
set_max_transition 1e9 [current_design]
set leaving [report_figures leaving]
set faults {}
if {[dict get $leaving setup] < $setup_floor} {
    lappend faults [format "setup at SS %+.2f ps below %+.2f" [dict get $leaving setup] $setup_floor]
}
foreach name {slew capacitance fanout} before [dict get $entering limits] after [dict get $leaving limits] {
    if {$after > 0} {
        lappend faults "$after pins over their $name limit ($before before)"
    }
}
foreach key {margin_slews shift_slews} what {"slews over the margin" "slews with the scan enable free"} {
    if {[dict get $leaving $key] > [dict get $entering $key]} {
        lappend faults "[dict get $leaving $key] $what, [dict get $entering $key] before"
    }
}
if {[llength $faults]} {
    error "recovery: [join $faults {; }]"
}

report_stage recover
save_stage recover
