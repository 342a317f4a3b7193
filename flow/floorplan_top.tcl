# Top floorplan: lanes, memories, keep-outs and pins, sourced by floorplan.tcl

set spine_west [expr {$margin_x + 2 * $lane_width + $lane_channel}]
set spine_east [expr {$die_width - $spine_west}]
set channel_south [expr {$margin_y + $lane_row_offset + $lane_height}]
set channel_north [expr {$channel_south + $lane_channel}]

proc macro_in {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $prefix.* [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no macro under $prefix"
}

proc master_size {name} {
    global dbu
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_fixed {name x y orientation} {
    global grid_x grid_y
    place_macro -macro_name $name -location [list [snap $x $grid_x] [snap $y $grid_y]] \
        -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Lanes
# West lanes keep the abstract's orientation, pins east. East lanes are
# mirrored so that their pins face west, toward the spine.
foreach {row names} $lane_rows {
    set y [expr {$row eq "south" ? $margin_y + $lane_row_offset : $channel_north}]
    lassign $names outer_west inner_west inner_east outer_east
    place_fixed $outer_west $margin_x $y R0
    place_fixed $inner_west [expr {$margin_x + $lane_width + $lane_channel}] $y R0
    place_fixed $inner_east $spine_east $y MY
    place_fixed $outer_east [expr {$spine_east + $lane_width + $lane_channel}] $y MY
}

# Visibility buffers
# The macro's pins lie on its west edge, so the west buffer is mirrored to
# face the column between the two.
set buffer_y [expr {$margin_y + $buffer_south_space}]
lassign [master_size [macro_in [dict get $buffers west]]] buffer_width buffer_height
place_fixed [macro_in [dict get $buffers west]] [expr {$spine_west + $buffer_lane_gap}] $buffer_y MY
place_fixed [macro_in [dict get $buffers east]] \
    [expr {$spine_east - $buffer_lane_gap - $buffer_width}] $buffer_y R0

# Span banks, pins toward the lanes
set bank_bottom [expr {$buffer_y + $buffer_height + $buffer_bank_gap}]
foreach {side banks} $bank_columns {
    set y $bank_bottom
    foreach bank [lreverse $banks] {
        set name [macro_in $bank]
        lassign [master_size $name] bank_width bank_height
        if {$side eq "west"} {
            place_fixed $name [expr {$spine_west + $bank_lane_gap}] $y R0
        } else {
            place_fixed $name [expr {$spine_east - $bank_lane_gap - $bank_width}] $y MY
        }
        set y [expr {$y + $bank_height + $bank_spacing}]
    }
}

# Memory keep-outs
# Beside the hard halo, the strip in front of the pin edge is a partial
# blockage, which leaves room there for the buffers that hold repair adds.
# Soft blockages did not keep placement out. The strip stops two taps' width
# short of the halo, where the rows' end caps stand, since a fixed cell under
# a blockage fails placement, and without those end caps the nearest tap lay
# over 30 um away.
set zone_gap [expr {2.0 * [[[ord::get_db] findMaster $tap_cell] getWidth] / $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "hsr_lane"} {
        continue
    }
    set box [$inst getBBox]
    set x_low [expr {double([$box xMin]) / $dbu}]
    set x_high [expr {double([$box xMax]) / $dbu}]
    set y_low [expr {double([$box yMin]) / $dbu}]
    set y_high [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list [expr {$x_low - $memory_halo}] [expr {$y_low - $memory_halo}] \
        [expr {$x_high + $memory_halo}] [expr {$y_high + $memory_halo}]]
    if {[$inst getOrient] eq "R0"} {
        set zone [list [expr {$x_low - $memory_halo - $pin_zone_depth}] $y_low \
            [expr {$x_low - $memory_halo - $zone_gap}] $y_high]
    } else {
        set zone [list [expr {$x_high + $memory_halo + $zone_gap}] $y_low \
            [expr {$x_high + $memory_halo + $pin_zone_depth}] $y_high]
    }
    create_blockage -region $zone -max_density $pin_zone_density

    # The pins are reached on M4 from outside. Vias dropped onto them from M5
    # had M4 pads that reached the supply stripes 48 nm inside the edge.
    set edge [expr {[$inst getOrient] eq "R0" ? $x_low : $x_high}]
    create_obstruction -layer $pin_keepout_layer \
        -region [list [expr {$edge - $pin_keepout_width}] $y_low [expr {$edge + $pin_keepout_width}] $y_high]
}

# Channels between lanes carry wires only. Soft blockages here let timing
# repair fill them with logic, so they are hard.
foreach {x_low x_high} [list $margin_x $spine_west $spine_east [expr {$die_width - $margin_x}]] {
    create_blockage -region [list $x_low $channel_south $x_high $channel_north]
}
foreach x_low [list [expr {$margin_x + $lane_width}] [expr {$spine_east + $lane_width}]] {
    create_blockage -region [list $x_low $margin_y [expr {$x_low + $lane_channel}] [expr {$die_height - $margin_y}]]
}

# Pins
# A pin's shape is centred on its track, so each zone stops a track pitch of
# its widest layer short of its ends. A pin on the last track would otherwise
# reach half its width beyond the spine or the central channel.
set tech [ord::get_db_tech]
foreach {edge patterns} $pin_groups {
    switch $edge {
        top - bottom {
            set low $spine_west
            set high $spine_east
            set layers $vertical_pin_layers
        }
        left - right {
            set low $channel_south
            set high $channel_north
            set layers $horizontal_pin_layers
        }
    }
    set end_margin 0.0
    foreach layer $layers {
        set pitch [expr {double([[$tech findLayer $layer] getPitch]) / [$tech getDbUnitsPerMicron]}]
        set end_margin [expr {max($end_margin, $pitch)}]
    }
    set span "[expr {$low + $end_margin}]-[expr {$high - $end_margin}]"
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $edge:$span
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "hsr_lane"} {
        set memory_area [expr {$memory_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set spine_area [expr {($spine_east - $spine_west) * ($die_height - 2 * $margin_y) - $memory_area}]
set fp [open $build_dir/reports/floorplan.rpt a]
puts $fp "spine area less memories [format %.0f $spine_area] um2, starting utilization [format %.1f [expr {100 * $cell_area / $spine_area}]]%"
puts $fp "spine [format %.3f $spine_west] to [format %.3f $spine_east] um, central channel [format %.3f $channel_south] to [format %.3f $channel_north] um"
close $fp
