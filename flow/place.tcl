# Placement, timing-driven at SS

source [file dirname [info script]]/common.tcl

load_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
stage_hook repair_settings

# The scan enable gets its own tree by location once the chains are stitched
set_dont_touch [get_nets $scan_enable_port]

# The placer weights nets by slack but leaves the netlist alone. Its own
# buffering added 16,000 cells to the top, where repair after placement
# needed a sixth of them and ended with more slack.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Registers at their pins
# A register between a port and a far block is pulled to the middle by the
# placer, which puts the long wire on the port's short budget. Such registers
# are moved to the row point nearest their port, so that the long wire lies in
# the register-to-register cycle.
proc port_of {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        # one buffer or inverter between register and port
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [llength [$cell getITerms]] > 4} {
                continue
            }
            foreach far [$cell getITerms] {
                set far_net [$far getNet]
                if {$far_net ne "NULL" && $far_net ne $net} {
                    foreach bterm [$far_net getBTerms] {
                        return $bterm
                    }
                }
            }
        }
    }
    return ""
}

proc nearest_row_point {x y width} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    set pinned 0
    foreach pattern $pin_registers {
        if {[string match $pattern [$inst getName]]} {
            set pinned 1
        }
    }
    if {!$pinned} {
        continue
    }
    set port [port_of $inst]
    if {$port eq ""} {
        error "pin register [$inst getName] reaches no port"
    }
    set pin_box [$port getBBox]
    lassign [nearest_row_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [[$inst getMaster] getWidth]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "pin registers moved beside their ports: $moved"

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
