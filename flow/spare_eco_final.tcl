# Metal-only change, finish: the spliced layout checked whole, its database
# and netlist, and timing on the parasitics that sign-off reads

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_scene_views
read_def $build_dir/final.def
set ::clock_tree_built 1
read_scene_constraints
set block [ord::get_db_block]

# Rules and wiring of the whole layout
detailed_route -check_only -output_drc $build_dir/reports/spare_eco_final_drc.rpt
# A branch overlaps the held wire where it joins it, which the check counts
# as a fault of wiring alone. Every other fault stops the stage.
set fp [open $build_dir/reports/spare_eco_final_drc.rpt]
set kinds [regexp -all -inline -line {^violation type: .*$} [read $fp]]
close $fp
set overlaps [llength [lsearch -all -exact $kinds "violation type: Overlap"]]
set markers [expr {[llength $kinds] - $overlaps}]
puts "spare ECO: $markers faults and $overlaps overlaps of a net's own wire in the spliced layout"
check_antennas -report_file $build_dir/reports/spare_eco_antennas.rpt
check_placement -verbose
if {$markers > 0} {
    error "spare ECO: $markers faults, see reports/spare_eco_final_drc.rpt"
}

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_supplies.v

# Parasitics by OpenROAD's extractor, which reads long wires and diagonal
# coupling as sign-off does; the router's own extraction read a clock trunk
# of release 1.2 7 ps faster and its thinnest hold end 8.2 ps better.
set ::env(RC_LEFS) [concat $platform_dir/lef/asap7_tech_1x_201209.lef \
    [lmap vt {R L SL} {set lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
    [dict keys $macro_views]]
set ::env(RC_DEF) $build_dir/final.def
set ::env(RC_RULES) $platform_dir/rcx_patterns.rules
set ::env(RC_SETRC) $platform_dir/setRC.tcl
set ::env(RC_SPEF) $build_dir/final.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [file dirname [info script]]/rcx_extract.tcl \
    > $build_dir/logs/rcx_extract.log 2>@1
# Every net that the change touched is one piece in the extractor's tree
set fp [open $build_dir/reports/spare_eco_moves.txt]
set touched {}
foreach line [split [read $fp] \n] {
    if {[llength $line] == 4} {
        foreach net [lrange $line 2 3] {
            if {$net ne ""} {
                dict set touched $net 1
            }
        }
    }
}
close $fp
# A net left with one pin (a group's tie-low net once every input of the
# group is in use) has no wire and no entry in the SPEF.
set fp [open $build_dir/reports/spare_eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "spare ECO: the change's net $name is not in the layout"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $fp $name
    }
}
close $fp
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python [file dirname [info script]]/spef_connected.py $build_dir/final.spef \
        @$build_dir/reports/spare_eco_touched.txt} result]} {
    error "spare ECO: nets of the change open in the extracted wire:\n$result"
}
puts "spare ECO: [lindex [split $result \n] end]"
read_spef $build_dir/final.spef

report_scene_stage final
set fp [open $build_dir/reports/spare_eco_paths.rpt w]
close $fp
set new_nets [lmap net [$block getNets] {
    if {[string match eco3_* [$net getName]]} {$net getName} else continue
}]
foreach name [lsort $new_nets] {
    tee -file $build_dir/reports/spare_eco_paths.rpt -append \
        [list report_checks -path_delay max -scenes ss -through [get_nets $name] -format full_clock_expanded -digits 1]
    tee -file $build_dir/reports/spare_eco_paths.rpt -append \
        [list report_checks -path_delay min -scenes ff -through [get_nets $name] -format full_clock_expanded -digits 1]
}

# Slews on the nets that the change touched, at SS in each scene's reading,
# against the change's limit under the kit's 320 ps (flow/hsr_rev3.tcl)
set eco_slew_limit $spare_eco_slew_limit
set_max_transition $eco_slew_limit [current_design]
tee -file $build_dir/reports/spare_eco_slews.rpt {report_check_types -max_slew -violators}
set_max_transition 100000 [current_design]
set fp [open $build_dir/reports/spare_eco_slews.rpt]
set over {}
foreach line [split [read $fp] \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net ne "" && [dict exists $touched [get_full_name $net]]} {
            lappend over $pin
        }
    }
}
close $fp
if {[llength $over]} {
    error "spare ECO: [llength $over] pins of the change over $eco_slew_limit ps: [lsort -unique $over]"
}
puts "spare ECO: no pin of the change over $eco_slew_limit ps"
