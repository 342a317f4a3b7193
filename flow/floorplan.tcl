# Floorplan: outline, rows and tracks, macros, pins, taps and routing bands

source [file dirname [info script]]/common.tcl

read_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Outline
# A lane's outline is the one fixed at RTL freeze, or else its core follows
# from its synthesized area and utilization. The top's height holds two lane
# rows and the channel between them, and its width follows from the aspect
# ratio.
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

lassign $core_margin margin_x margin_y
lassign $outline_grid grid_x grid_y
if {[info exists frozen_outline]} {
    lassign $frozen_outline die_width die_height
} elseif {[info exists utilization]} {
    set core_area [expr {$cell_area / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect_ratio)}]
    set die_width [snap [expr {$core_width + 2 * $margin_x}] $grid_x]
    set core_height [expr {$core_area / ($die_width - 2 * $margin_x)}]
    set die_height [snap [expr {$core_height + 2 * $margin_y}] $grid_y]
} else {
    set lane_master [[$block findInst [lindex $lane_instances 0]] getMaster]
    set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
    set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
    set die_height [snap [expr {2 * $lane_height + $lane_channel + 2 * $margin_y + 2 * $lane_row_offset}] $grid_y]
    set die_width [snap [expr {$die_height * $aspect_ratio}] $grid_x]
}
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set fp [open $build_dir/reports/floorplan.rpt w]
puts $fp "synthesized cell area [format %.1f $cell_area] um2"
puts $fp "die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $fp "core [join [lmap v $core {format %.3f $v}] { }] um"
if {[info exists utilization]} {
    set core_box_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
    puts $fp "starting utilization [format %.1f [expr {100 * $cell_area / $core_box_area}]]% of the core"
}
close $fp

# Lanes, memories, keep-outs and pins of the top
if {[info exists lane_instances]} {
    source $flow_dir/floorplan_top.tcl
}

# Pins
# Ports are spread evenly over the edge in the order given, each bus in bit
# order. The router moves each onto the nearest free track.
if {[info exists pin_order]} {
    set ports {}
    foreach pattern $pin_order {
        set names [lmap port [get_ports $pattern] {get_name $port}]
        if {![llength $names]} {
            error "no port matches $pattern"
        }
        lappend ports {*}[lsort -dictionary $names]
    }
    set all_ports [lmap port [get_ports *] {get_name $port}]
    foreach name $all_ports {
        if {$name ni $ports} {
            error "port $name has no place in pin_order"
        }
    }
    set step [expr {($die_height - 2 * $pin_end_space) / ([llength $ports] - 1)}]
    set x [expr {$pin_edge eq "right" ? $die_width : 0}]
    set index 0
    foreach name $ports {
        set y [expr {$die_height - $pin_end_space - $index * $step}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Rows under hard blockages are cut, so that the taps and end caps go only to
# the pieces where cells can stand. Pieces too short for end caps and a few
# cells are dropped. Partial blockages keep their rows and taps.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend hard [$blockage getBBox]
    }
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covers {}
    foreach area $hard {
        if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] \
            && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} {
            lappend covers [list [$area xMin] [$area xMax]]
        }
    }
    if {![llength $covers]} {
        continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set pieces {}
    set start [$box xMin]
    foreach cover [lsort -integer -index 0 $covers] {
        lassign $cover low high
        if {$low > $start} {
            lappend pieces $start $low
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} {
        lappend pieces $start [$box xMax]
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach {low high} $pieces {
        set first [expr {($low - $origin_x + $pitch - 1) / $pitch}]
        set last [expr {($high - $origin_x) / $pitch}]
        if {$last - $first < $row_min_sites} {
            continue
        }
        odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $pitch}] $origin_y \
            $orient HORIZONTAL [expr {$last - $first}] $pitch
        incr index
    }
    incr cut
}
puts "rows cut at hard blockages: $cut"

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tap_halo -halo_width_y $tap_halo

# Feeder bands
# Routing blockages over whole bands of the feeder layer, so the lane leaves
# them empty and its abstract leaves them open to the top.
if {[info exists feeder_layer]} {
    for {set y $feeder_offset} {$y < $die_height} {set y [expr {$y + $feeder_period}]} {
        set top [expr {min($y + $feeder_band, $die_height)}]
        create_obstruction -layer $feeder_layer -region [list 0 $y $die_width $top]
    }
}

save_stage 1_floorplan
