# Set-up shared by every stage

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

source $flow_dir/$design.tcl

# Kit views
# Every Vt is loaded, so the netlist may hold any of them. Timing in these
# stages is at SS alone, and hold is left to the clock tree stage.
proc read_views {} {
    global platform_dir macro_views
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {lef lib} $macro_views {
        read_lef $lef
    }

    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
        }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach {lef lib} $macro_views {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global design platform_dir dont_use
    set sdc constraints/$design.func.sdc
    tee -variable messages [list read_sdc $sdc]
    if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
        error "constraints name what the design lacks: $line"
    }
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

proc load_stage {stage} {
    global build_dir
    read_views
    read_db $build_dir/$stage.odb
    read_constraints
}

# The DEF and netlist serve tools that cannot read the database
proc save_stage {stage {views 0}} {
    global build_dir
    write_db $build_dir/$stage.odb
    if {$views} {
        write_def $build_dir/$stage.def
        write_verilog $build_dir/$stage.v
    }
}

# Figures of a stage
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set cells 0
    set flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set name [$master getName]
        if {[string match DFF* $name] || [string match SDF* $name]} {
            incr flops
        }
        if {[string match SDF* $name]} {
            incr scan_flops
        }
    }
    set report $build_dir/reports/$stage.rpt
    set fp [open $report w]
    puts $fp "cells $cells (taps not counted), flip-flops $flops, scan flip-flops $scan_flops"
    close $fp
    puts "cells $cells (taps not counted), flip-flops $flops, scan flip-flops $scan_flops"
    foreach command {
        report_design_area
        {report_worst_slack -max}
        report_tns
        report_wns
        {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    } {
        tee -file $report -append $command
    }
    set fp [open $report a]
    puts $fp "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    close $fp
}
