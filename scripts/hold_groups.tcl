# Hold buffers of the top by what they pad, with the hold slack at FF of the
# ends they pad, as sign-off reads it (FF cells, the fast corner's memory
# derates, 8 ps uncertainty, extracted wires), a report for the run records

source [file join [file dirname [info script]] checks_common.tcl]

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set lane_views $::env(CHECK_LANE_VIEWS)
require_file $database "$level database"
require_file $lane_views/hsr_lane_ff.lib "lane timing view at FF"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_libs {
    read_lef $platform_dir/lef/$memory.lef
}
read_lef $lane_views/hsr_lane.lef
read_kit_libs FF
read_liberty $lane_views/hsr_lane_ff.lib
read_db $database
set block [ord::get_db_block]

set work $::env(CHECK_WORK)
file mkdir $work
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/hold_groups.spef
read_spef $work/hold_groups.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) fast
read_sdc constraints/hsr.func.sdc

proc is_hold {inst} {
    regexp {^hold[0-9]} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Where a chain of hold buffers starts: a port, a register, a memory, a lane
# or other logic
proc source_kind {inst} {
    while {[is_hold $inst]} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return "port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
    }
    set master [[$inst getMaster] getName]
    if {$master in $::memory_libs} {
        return "memory"
    }
    if {$master eq $::lane_master} {
        return "lane"
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        return "register"
    }
    return "logic"
}

# The first timing ends that a hold buffer's output reaches, through logic
proc ends_of {inst} {
    set ends {}
    set seen [dict create]
    set front [list [[$inst findITerm Y] getNet]]
    set depth 0
    while {[llength $front] && $depth < 12 && ![llength $ends]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ends [list port [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[$load getMaster] ne "NULL" && ([[$load getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master])} {
                    lappend ends [list $master "[$load getName]/$pin"]
                    continue
                }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
        incr depth
    }
    return $ends
}

proc end_group {end} {
    lassign $end master pin
    set inst [file dirname $pin]
    set name [file tail $pin]
    switch -glob -- $master {
        port {return "output ports"}
        fakeregfile_128x64 {
            if {[string match wdata* $name]} {return "bank write data"}
            return "bank addresses and enables"
        }
        fakeram7_64x256 {
            if {[string match wd* $name]} {return "visibility buffer write data"}
            return "visibility buffer addresses and enables"
        }
        hsr_lane {return "lane inputs"}
        ICG* {return "clock gate enables"}
        default {
            if {[regexp {^(u_[a-z_]+)} $inst -> unit]} {
                return "registers of [regsub {[0-9]+$} $unit {}]"
            }
            return "registers of the top"
        }
    }
}

set groups {}
set slacks {}
set ends_in {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set source [source_kind $inst]
    set ends [ends_of $inst]
    if {![llength $ends]} {
        set group "no end found"
    } else {
        set group [end_group [lindex $ends 0]]
    }
    if {[string match port* $source]} {
        set group "from $source: $group"
    } elseif {$source eq "memory"} {
        set group "from memories: $group"
    }
    dict incr groups $group
    foreach end $ends {
        dict set ends_in $group [lindex $end 1] 1
    }
}

# Worst hold slack at FF over each group's ends, and that slack less the
# delay of the hold cells on the end's worst path, which tells whether the
# end needs them (below 0) or has more than it needs
proc hold_of {object} {
    foreach path [find_timing_paths -path_delay min -to $object -group_path_count 1] {
        set slack [get_property $path slack]
        set padding 0.0
        set previous 0.0
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [regexp {^hold[0-9]} [get_full_name [get_property $pin instance]]]} {
                set padding [expr {$padding + $arrival - $previous}]
            }
            set previous $arrival
        }
        return [list $slack [expr {$slack - $padding}]]
    }
    return {}
}

say "$level hold buffers by what they pad: $database"
say [format "  %-58s %6s %6s %9s %9s" group cells ends "hold, ps" "without"]
set total 0
foreach group [lsort [dict keys $groups]] {
    set worst ""
    set bare ""
    if {[dict exists $ends_in $group]} {
        foreach pin [dict keys [dict get $ends_in $group]] {
            set object [expr {[string match */* $pin] ? [get_pins -quiet $pin] : [get_ports -quiet $pin]}]
            if {$object eq ""} {
                continue
            }
            set figures [hold_of $object]
            if {![llength $figures]} {
                continue
            }
            lassign $figures slack without
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$bare eq "" || $without < $bare} {
                set bare $without
            }
        }
    }
    set ends [expr {[dict exists $ends_in $group] ? [dict size [dict get $ends_in $group]] : 0}]
    say [format "  %-58s %6d %6d %9s %9s" $group [dict get $groups $group] $ends \
        [expr {$worst eq "" ? "-" : [format %+.1f $worst]}] [expr {$bare eq "" ? "-" : [format %+.1f $bare]}]]
    incr total [dict get $groups $group]
}
say [format "  %-58s %6d" total $total]
if {!$total} {
    check_failed "no hold buffers found"
}
report_verdict
