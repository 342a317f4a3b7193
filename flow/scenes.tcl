# Timing scenes as sign-off reads them, for the stages that repair hold

# Sign-off reads each corner in a session of its own, with the memories'
# derates of that corner's role (constraints/hsr.memories.sdc). A session
# that holds both corners under one set of constraints gives the fast corner
# the slow corner's memory derates, and pads the memories' inputs at FF by up
# to 25 ps more than sign-off asks. Here each corner is a scene with a mode of
# its own: ss times the constraints read as the slow role, ff those read as
# the fast role.
set scene_roles {ss slow SS ff fast FF}

proc read_scene_views {} {
    global platform_dir macro_views scene_roles scene_libraries
    read_lefs
    set known {}
    set scene_libraries {}
    foreach {scene role corner} $scene_roles {
        foreach vt {RVT LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
                read_liberty [lindex $files 0]
            }
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        # A macro with one view for every corner is read once and serves both
        # scenes.
        foreach {lef lib} $macro_views {
            set file [string map [list {{corner}} [string tolower $corner]] $lib]
            if {$file ni $known} {
                read_liberty $file
                lappend known $file
            }
        }
        set names [lmap library [get_libs *] {get_name $library}]
        dict set scene_libraries $scene $names
    }

    # The fast scene leaves out what was read for the slow corner, but for a
    # macro's single view.
    set scene_libraries [dict create ss [dict get $scene_libraries ss] ff [lmap name [dict get $scene_libraries ff] {
        if {[regexp {_(SS|ss)(_|$)} $name]} continue else {set name}
    }]]
}

# The scenes, each with the constraints of one mode of the design (func or
# shift) read as its corner's role. The port delays count from the register
# nearest the mean clock arrival in every scene that exists while they are
# read, where sign-off sees one corner. The fast scene is therefore defined
# and read first, alone, so that hold at the ports is judged as sign-off
# judges it: read second, its reference lay 23 ps behind the registers' mean
# at FF, and 297 hold cells padded outputs that sign-off passes without them
# (run r19). The slow scene's setup at the ports may then read a few ps from
# sign-off's, which the recovery stage, timed at SS alone, settles.
proc read_scene_constraints {{mode func}} {
    global design platform_dir dont_use scene_roles scene_libraries
    foreach scene {ff ss} {
        set role [lindex $scene_roles [expr {[lsearch -exact $scene_roles $scene] + 1}]]
        set_mode $role
        define_scene $scene -mode $role -liberty [dict get $scene_libraries $scene]
        set ::SIGNOFF_ROLE $role
        tee -variable messages [list read_sdc -mode $role constraints/$design.$mode.sdc]
        if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
            error "constraints name what the design lacks: $line"
        }
    }
    unset ::SIGNOFF_ROLE
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# An SDC command acts in the mode of commands alone, so a limit set after
# the constraints is set in each mode.
proc set_scene_max_transition {limit} {
    global scene_roles
    foreach {scene role corner} $scene_roles {
        set_mode $role
        set_max_transition $limit [current_design]
    }
}

proc load_scene_stage {stage} {
    global build_dir
    read_scene_views
    read_db $build_dir/$stage.odb
    set ::clock_tree_built 1
    read_scene_constraints
}

# Worst slack and failing endpoints of one side in one scene
proc scene_slack {scene side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    list $worst $failing
}

# Figures of a stage: setup at SS and hold at FF, as sign-off reads them
proc report_scene_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr cells
        }
    }
    lassign [scene_slack ss max] setup setup_failing
    lassign [scene_slack ff min] hold hold_failing
    set summary [format "cells %d; setup at SS %+.1f ps (%d failing); hold at FF %+.1f ps (%d failing)" \
        $cells $setup $setup_failing $hold $hold_failing]
    puts $summary
    set report $build_dir/reports/$stage.rpt
    set fp [open $report w]
    puts $fp $summary
    close $fp
    tee -file $report -append report_design_area
    tee -file $report -append {report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1}
    tee -file $report -append {report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1}
    tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set fp [open $report a]
    puts $fp "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    close $fp
}
