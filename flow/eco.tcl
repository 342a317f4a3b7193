# ECO on the routed database
# The drivers of pins over the slew limit and the slow cells of failing setup
# paths are sized up one step in place, and only their nets are routed again.
# A general repair here touched 15,000 nets of the routed top (run r07).

source [file dirname [info script]]/common.tcl

load_stage 8_route read_repair_views
set ::clock_tree_built 1
read_constraints
stage_hook constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extracted_timing {} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/9_eco.spef
    read_spef -corner ss $build_dir/9_eco.spef
    read_spef -corner ff $build_dir/9_eco.spef
}
extracted_timing
report_stage 9_eco_before

# The next drive of a cell's family, if the kit has one that may be used
set drives {1 2 3 4 5 6 8 10 12 16}
proc larger_cell {master_name} {
    global drives dont_use
    if {![regexp {^(.+)x([0-9]+)([a-zA-Z]*)(_ASAP7_75t_(R|L|SL))$} $master_name -> base drive suffix tail]} {
        return ""
    }
    foreach next $drives {
        if {$next <= $drive} {
            continue
        }
        foreach variant [list $suffix f ""] {
            set name ${base}x$next$variant$tail
            set excluded 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded && [llength [get_lib_cells -quiet */$name]]} {
                return $name
            }
        }
    }
    return ""
}

proc driver_of_pin {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net eq ""} {
        return ""
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_property $pin full_name]
    }
    return ""
}

# Targets
# Pins over 90% of the kit's 320 ps slew limit, because sign-off's extraction
# read slews up to 7% above this session's (run r07)
# The scan enable is constant in the mode read here, which hides its tree's
# slews, so its case analysis is lifted for the count.
set targets {}
set_max_transition $eco_slew_limit [current_design]
unset_case_analysis [get_ports $scan_enable_port]
tee -variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        foreach candidate [list $pin [driver_of_pin $pin]] {
            if {$candidate ne "" && [get_property [get_pins $candidate] direction] eq "output"} {
                dict set targets [file dirname $candidate] slew
            }
        }
    }
}
read_constraints

# Cells slower than eco_cell_delay on each failing setup path, in the SDC's
# unit (ps)
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set previous 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $arrival - $previous > $eco_cell_delay} {
            set inst [file dirname [get_property $pin full_name]]
            if {$inst ne "."} {
                dict set targets $inst setup
            }
        }
        set previous $arrival
    }
}

# Sizing, and the nets of each sized cell
set touched {}
set sized 0
dict for {name reason} $targets {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set old [[$inst getMaster] getName]
    set new [larger_cell $old]
    if {$new eq ""} {
        puts "ECO: $name ($old, $reason) has no larger cell"
        continue
    }
    replace_cell $name $new
    puts "ECO: $name $old -> $new ($reason)"
    incr sized
}
puts "ECO: $sized cells sized up"

# Legalization may move neighbours, so every net of a moved or sized cell is
# routed again.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
set before [cell_states]
global_route -start_incremental
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && ![dict exists $targets $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# The router may stop with a few shorts in the congested mouths of the bank
# columns (run r07: 3 on M4 and M6 at x = 144 um), and a further call goes on
# from its wires.
lassign [split $signal_layers -] bottom_layer top_layer
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set fp [open $build_dir/reports/9_eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $fp]]
    close $fp
    puts "ECO: detailed route call $call left $markers violations"
    if {$markers == 0} {
        break
    }
}
if {$markers > 0} {
    error "ECO routing left $markers violations, see reports/9_eco_drc.rpt"
}
check_antennas -report_file $build_dir/reports/9_eco_antennas.rpt

extracted_timing
report_stage 9_eco

save_stage 9_eco
