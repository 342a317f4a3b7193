# Removal of the reset pins in shift mode, again on the routed database

# The clock tree stage pads these pins on placed wires (flow/reset_removal.tcl),
# but the routes and the repairs after it move their arrivals: in run r27
# u_core_reset.u_second/SETN read +19.7 ps at the clock tree and -2.6 ps at
# sign-off. Each pin is read again here on extracted wires, in the scenes
# that sign-off reads, and padded to the margin with the kit's hold buffer.
# Only the nets of the new cells and of cells that legalization moved are
# routed again.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_scene_views
read_db $build_dir/9_eco.odb
set ::clock_tree_built 1
read_scene_constraints shift
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extracted_wires {} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/removal_eco.spef
    read_spef $build_dir/removal_eco.spef
    file delete $build_dir/removal_eco.spef
}

proc removal_slack {pin} {
    global scene_roles
    set worst 1e30
    foreach {scene role corner} $scene_roles {
        foreach path [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

extracted_wires
set short {}
foreach pin $removal_pins {
    set slack [removal_slack $pin]
    puts [format "removal in shift mode at %s on routed wires: %+.1f ps" $pin $slack]
    if {$slack < $removal_margin} {
        lappend short $pin
    }
}

# Padding
# One buffer at a time per pin, each placed at its pin and legalized with
# the rest, until the pin keeps the margin. A new cell or one that moved has
# its nets routed again.
set added 0
set before [cell_states]
global_route -start_incremental
foreach pin $short {
    set count 0
    set slack [removal_slack $pin]
    while {$slack < $removal_margin} {
        if {[incr count] > $removal_buffers_max} {
            error "removal at $pin still $slack ps after $removal_buffers_max buffers"
        }
        set iterm [$block findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set name [string map {. _ / _} $pin]_routed_removal$count
        insert_buffer -buffer_cell $removal_buffer -net [get_nets -of_objects [get_pins $pin]] \
            -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        set name [get_full_name [get_cells -of_objects $driver]]
        set_dont_touch [get_cells $name]
        incr added
        detailed_placement
        estimate_parasitics -placement
        set slack [removal_slack $pin]
        puts [format "  after %s, on placed wires for the new nets: %+.1f ps" $name $slack]
    }
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "removal ECO: $added buffers, [dict size $touched] nets routed again"
global_route -end_incremental

if {$added} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $build_dir/reports/9_removal_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set fp [open $build_dir/reports/9_removal_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $fp]]
    close $fp
    if {$markers > 0} {
        error "removal ECO routing left $markers violations, see reports/9_removal_drc.rpt"
    }
}

# The result on extracted wires, which fails the stage below the margin
extracted_wires
foreach pin $removal_pins {
    set slack [removal_slack $pin]
    puts [format "removal in shift mode at %s after the ECO: %+.1f ps" $pin $slack]
    if {$slack < $removal_margin} {
        error [format "removal at %s is %+.1f ps, under the margin of %g ps" $pin $slack $removal_margin]
    }
}

save_stage 9_eco
