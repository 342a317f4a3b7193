# Metal-only change, routing: spare cells of the start database rewired to
# the gates that flow/spare_eco.py chose, and new wire for the changed nets
# alone. The result is a scratch DEF, from which flow/splice_def.py takes the
# new wire into the start's DEF.

source [file dirname [info script]]/common.tcl

read_lefs
read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]
source $build_dir/spare_edits.tcl

# Cells and places of the start, to show that none changed
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Connections
# A pin leaves its net for the change's. Nets of the start keep their wire,
# less the vias that reached a pin that left them, and gain a branch for each
# pin that joins them.
set new_nets {}
set joining {}
set leaving {}
set moves [open $build_dir/reports/spare_eco_moves.txt w]
proc move_pin {inst_name pin_name net_name} {
    global block new_nets joining leaving moves
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set new_nets $net_name 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        return
    }
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict lappend leaving [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    puts $moves [list $inst_name $pin_name [expr {$old eq "NULL" ? "" : [$old getName]}] $net_name]
    if {![dict exists $new_nets $net_name]} {
        dict lappend joining $net_name $iterm
    }
}
foreach edit $spare_edits {
    move_pin {*}$edit
}
foreach edit $spare_reconnect {
    move_pin {*}$edit
}
close $moves
puts "spare ECO: [dict size $new_nets] new nets, [dict size $joining] nets gain pins, [dict size $leaving] nets lose pins"

# Held wire
# Every net of the start is made special for the router, so that it moves
# none of them. A net that loses a pin loses its wire and is routed anew on
# the change's layers; the nets of the start that lose pins, the spare
# groups' ties and the old next-state nets, are short and lie on those layers
# (reports/spare_eco_nets.rpt lists the layers that they had). A net that
# only gains pins keeps its wire and keeps only the new pins for the route,
# with a pin of its own on its wire nearest them to branch from.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set taps {}
set set_aside {}
set rerouted_layers {}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $new_nets $name]} {
        continue
    }
    set layers {}
    if {[dict exists $leaving $name]} {
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                dict set layers [[[$shape getTechVia] getBottomLayer] getName] 1
                dict set layers [[[$shape getTechVia] getTopLayer] getName] 1
            } else {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
        dict set rerouted_layers $name [lsort [dict keys $layers]]
        odb::dbWire_destroy $wire
        continue
    }
    set joined [expr {[dict exists $joining $name] ? [dict get $joining $name] : {}}]
    set swire [odb::dbSWire_create $net FIXED]
    set nearest {}
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
            continue
        }
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {[llength $joined] && [$layer getName] in $spare_eco_tap_layers && ![$shape_iterator isPatch]} {
            set distance 0
            foreach iterm $joined {
                lassign [$iterm getAvgXY] found px py
                set distance [expr {$distance + abs(([$shape xMin] + [$shape xMax]) / 2 - $px) \
                    + abs(([$shape yMin] + [$shape yMax]) / 2 - $py)}]
            }
            if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::dbWire_destroy $wire
    incr held
    if {![llength $joined]} {
        $net setSpecial
        continue
    }
    if {![llength $nearest]} {
        error "spare ECO: $name has no wire on $spare_eco_tap_layers to branch from"
    }
    foreach iterm [$net getITerms] {
        if {$iterm ni $joined} {
            dict lappend set_aside $name $iterm
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        error "spare ECO: $name gains pins and has a port"
    }
    set tap [odb::dbBTerm_create $net eco3_tap_$held]
    $tap setIoType INOUT
    set pin [odb::dbBPin_create $tap]
    lassign $nearest distance layer x0 y0 x1 y1
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    lappend taps $tap
}
puts "spare ECO: $held nets held, [llength $taps] branch pins"

# New wire on the change's layers alone
set routed [lsort -unique [concat [dict keys $new_nets] [dict keys $joining] [dict keys $leaving]]]
set_net_routing -layers $spare_eco_layers [get_nets $routed]
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/spare_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
# The router's count here takes in faults that exist only in this session,
# between the held wire of a net that gains pins and that net's own pins set
# aside. The spliced layout is checked whole (flow/spare_eco_final.tcl).
set fp [open $build_dir/reports/spare_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $fp]]
close $fp
puts "spare ECO: the router's own count, with the faults of this session, is $markers"

# The pins set aside go back, and the branch pins go
dict for {name iterms} $set_aside {
    foreach iterm $iterms {
        $iterm connect [$block findNet $name]
    }
}
foreach tap $taps {
    odb::dbBTerm_destroy $tap
}

# No cell added, removed, moved or resized
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend faults "$name added"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend faults "$name moved or resized"
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    lappend faults "$name removed"
}
if {[llength $faults]} {
    error "spare ECO: [llength $faults] cells differ from the start: [lrange $faults 0 9]"
}

# Record of the nets
set fp [open $build_dir/reports/spare_eco_nets.rpt w]
foreach {label names} [list "new nets" [dict keys $new_nets] \
        "nets of the start that gain pins and keep their wire" [lmap name [dict keys $joining] {
            if {[dict exists $leaving $name]} continue else {set name}}] \
        "nets of the start that lose pins, routed anew, with the layers of their old wire" [dict keys $leaving]] {
    puts $fp "$label [llength $names]"
    foreach name [lsort $names] {
        puts $fp "  $name [expr {[dict exists $rerouted_layers $name] ? [dict get $rerouted_layers $name] : {}}]"
    }
}
close $fp
write_def $build_dir/spare_eco_routes.def
