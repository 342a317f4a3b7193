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
# Every Vt is loaded, so the netlist may hold any of them. Timing up to
# placement is at SS alone, and hold is left to the clock tree stage.
proc read_views {} {
    read_lefs
    read_corner_libs SS
}

# Liberty of every cell group and Vt at one corner (SS, TT or FF), with the
# macros' views, which name their corner as {corner}
proc read_corner_libs {corner {name ""}} {
    global platform_dir macro_views
    set options [expr {$name eq "" ? {} : [list -corner $name]}]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
            read_liberty {*}$options [lindex $files 0]
        }
        read_liberty {*}$options $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach {lef lib} $macro_views {
        read_liberty {*}$options [string map [list {{corner}} [string tolower $corner]] $lib]
    }
}

proc read_lefs {} {
    global platform_dir macro_views
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {lef lib} $macro_views {
        read_lef $lef
    }
}

# Repair from the clock tree on sees the slow corner for setup and the fast
# one for hold in one session.
proc read_repair_views {} {
    read_lefs
    define_corners ss ff
    read_corner_libs SS ss
    read_corner_libs FF ff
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

proc load_stage {stage {views read_views}} {
    global build_dir
    $views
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
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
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
    puts $fp "cells $cells (taps and fillers not counted), flip-flops $flops, scan flip-flops $scan_flops"
    close $fp
    puts "cells $cells (taps and fillers not counted), flip-flops $flops, scan flip-flops $scan_flops"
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

    # Hold with the fast corner's derates on typical-only macros
    set ::SIGNOFF_ROLE fast
    read_constraints
    foreach command {
        {report_worst_slack -min}
        {report_tns -min}
        {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1}
    } {
        tee -file $report -append $command
    }
    unset ::SIGNOFF_ROLE
    read_constraints
    set fp [open $report a]
    puts $fp "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    close $fp
}

# Router-specific steps, sourced where the make include names a folder of them
proc stage_hook {name} {
    if {[info exists ::env(ROUTER_HOOKS)] && [file exists $::env(ROUTER_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(ROUTER_HOOKS)/$name.tcl]
    }
}

# Clocks a macro pin from a buffer of its own beside it, fed from the net
# that drives the nearest leaf buffer of the tree built on the pin's net, so
# that the pin sees the registers' latency without a leaf's long wire
proc cts_reattach {iterms root buffer_cell} {
    set block [ord::get_db_block]
    set inst [[lindex $iterms 0] getInst]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set suffix _[$root getName]
    set best NULL
    set best_distance 1e30
    # A leaf is a buffer of this tree that clocks flip-flops itself. The
    # tree's names alone also match buffers that drive further levels: hung
    # from such a net, two banks of run r12 were clocked 170 ps ahead of the
    # flip-flops.
    foreach leaf [$block getInsts] {
        set name [$leaf getName]
        if {![string match clkbuf_* $name] \
            || [string range $name end-[expr {[string length $suffix] - 1}] end] ne $suffix} {
            continue
        }
        set clocks_flops 0
        foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
            if {[regexp {DFF|^SDF} [[[$sink getInst] getMaster] getName]]} {
                set clocks_flops 1
                break
            }
        }
        if {!$clocks_flops} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set source $root
    if {$best ne "NULL"} {
        set source [[$best findITerm A] getNet]
    }

    # The buffer stands just outside the macro's edge nearest the pin
    set box [$inst getBBox]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - 2000 : [$box xMax] + 2000}]
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "macro [$inst getName] clocked by ${name}_buffer from [$source getName]"
}

# Delays a clock's root by buffers until its registers' mean arrival comes
# within half a buffer of another clock's
proc register_clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

proc balance_clock {clock reference buffer_cell {limit 20}} {
    set port [get_name [get_property [get_clocks $clock] sources]]
    set step 0.0
    for {set added 0} {$added < $limit} {incr added} {
        estimate_parasitics -placement
        set gap [expr {[register_clock_mean $reference] - [register_clock_mean $clock]}]
        puts [format "clock %s: %.1f ps behind %s" $clock $gap $reference]
        if {$gap < $step / 2 || $gap < 5} {
            break
        }
        set before [register_clock_mean $clock]

        # Each delay buffer stands beside the loads of the port's net, so the
        # port keeps the long wire and every buffer adds only its own delay.
        # Left at the port, in the channel's blockage, the buffers of run r08
        # were measured there and put aclk 190 ps behind clk once legalized.
        set net [[ord::get_db_block] findNet [get_name [get_nets -of_objects [get_ports $port]]]]
        set load [lindex [lmap iterm [$net getITerms] {$iterm getInst}] 0]
        lassign [$load getLocation] x y
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $port]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        detailed_placement
        estimate_parasitics -placement
        set step [expr {[register_clock_mean $clock] - $before}]
    }
}

# Puts a buffer between a signal port and logic wherever it meets a gate or a
# block's pin, so that every port that switches sees a buffer, an inverter or
# a register of this level. Clock ports are left to the tree.
proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
    set boundary_cells {BUF* INV* *DFF* SDF* DHL* DLL* ICG*}
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
                continue
            }
            set name [[[$iterm getInst] getMaster] getName]
            if {![llength [lmap pattern $boundary_cells {if {[string match $pattern $name]} {set pattern} else continue}]]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
            incr added
        }
    }
    puts "port buffers added: $added"
}
