# Synthesis of one level (settings in tools/README.rst)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design [setting DESIGN]
set build [setting BUILD_DIR]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build
set_thread_count [setting THREADS 4]

# Libraries
# Slow corner, RVT ahead of LVT so that the kit's time unit is set by a cell
# library. SLVT is left to repair in layout. The memories come last.
set nldm $platform/lib/NLDM
foreach flavour {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $nldm/fakeregfile_128x64.lib $nldm/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef

# Cells kept out
# Fractional sizes are barred by the platform. Scan flip-flops and clock gates
# come only from the scan step and the RTL. DFFHQx4 has no scan twin, so every
# register maps to DFFHQN, which the scan step swaps for SDFH. The
# asynchronous-reset flip-flop is for the reset synchronizers alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*}

# Sources
set rtl_options [list -top $design]
foreach module [setting BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
if {[setting LIST_DEPTH] ne ""} {
    lappend rtl_options -parameter LIST_DEPTH=[setting LIST_DEPTH]
}
read_rtl {*}$rtl_options {*}[setting RTL_FILES]

# Registers
if {[setting RESETS] ne ""} {
    set_reset_inputs [setting RESETS]
}
# Registers keep the RTL's names and polarity, and constant or equal ones
# stay, so that sign-off can pair the netlist with the RTL register by register.
# Where runs from power-up show an x on the cells that the RTL does not have,
# the choices behind it are rebuilt as gates (about 3% of the top's cells), so
# that a four-state simulation of the netlist knows what the RTL knows.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

read_sdc -read_dir /opt/signoff [setting SDC]

# Port budgets count from the mean clock arrival at the registers, so the
# ports are timed against the ideal edge here, with no estimated tree in front
# of them. A given latency ends the estimate of the tree.
set_clock_latency 0 [all_clocks]

set synth_options {}
if {[setting STAGES_DIR] ne ""} {
    file delete -force [setting STAGES_DIR]
    lappend synth_options -stages [setting STAGES_DIR]
}
synthesize {*}$synth_options

# Results
write_netlist $build/synth.v
report_results > $build/synth_results.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_checks -path_count 20 > $build/synth_paths.txt
report_cell_usage > $build/synth_cell_usage.txt
write_register_record $build/synth_registers.tsv

# Cell counts
# Logic cells leave out buffers and tie cells, as sign-off counts them.
set counts [dict create all 0 logic 0 buffers 0 ties 0 registers 0 \
    macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts all
    switch -glob -- $master {
        *_SL { dict incr counts SLVT }
        *_L { dict incr counts LVT }
        *_R { dict incr counts RVT }
    }
    if {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
        dict incr counts registers
    }
}
set total [dict get $counts all]
set report [open $build/synth_cells.txt w]
puts $report [format "%-10s %s" level $design]
foreach key {all logic buffers ties registers macros} {
    puts $report [format "%-10s %d" $key [dict get $counts $key]]
}
foreach key {RVT LVT SLVT} {
    set share [expr {$total ? 100.0 * [dict get $counts $key] / $total : 0.0}]
    puts $report [format "%-10s %d (%.1f%%)" $key [dict get $counts $key] $share]
}
puts $report [format "%-10s %.1f ps (report, ideal clocks)" slack [worst_slack -max]]
close $report
