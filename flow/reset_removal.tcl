# Removal of the reset pins in shift mode, after the clock tree

# In shift mode the synchronizers are bypassed and the reset pins reach
# their reset and set pins as data, with a minimum input delay of 0 from the
# registers' mean clock arrival. The functional constraints, which the other
# stages repair, hold no such check, so each pin is padded here until its
# removal slack in shift mode keeps the margin at SS and at FF.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

read_scene_views
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_scene_constraints shift
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

estimate_parasitics -placement
set added 0
foreach pin $removal_pins {
    set slack [removal_slack $pin]
    puts [format "removal in shift mode at %s: %+.1f ps" $pin $slack]
    set count 0
    while {$slack < $removal_margin} {
        if {[incr count] > $removal_buffers_max} {
            error "removal at $pin still $slack ps after $removal_buffers_max buffers"
        }
        set iterm [$block findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set name [string map {. _ / _} $pin]_removal$count
        insert_buffer -buffer_cell $removal_buffer -net [get_nets -of_objects [get_pins $pin]] \
            -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        # The router numbers the buffer's name, so it is found as the pin's
        # new driver.
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        set name [get_full_name [get_cells -of_objects $driver]]
        set_dont_touch [get_cells $name]
        incr added
        detailed_placement
        estimate_parasitics -placement
        set slack [removal_slack $pin]
        puts [format "  after %s: %+.1f ps" $name $slack]
    }
}
puts "removal buffers added: $added"
check_placement -verbose

save_stage 6_cts
