# Functional ECO on a released, routed database
# The new logic comes from eco_changes.tcl (flow/eco_cones.py): new registers,
# the new synthesis's cones behind them and behind the changed registers, and
# the pins that move to those cones. Every cell of the start database keeps
# its place, and only the nets that change are routed again.

source [file dirname [info script]]/common.tcl

read_repair_views
read_db $::env(ECO_START)/final.odb
set ::clock_tree_built 1
read_constraints
stage_hook constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build_dir/eco_changes.tcl

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
report_stage eco_before

# Scan chains of the start database, by chain and in order
set chains {}
set chain_of {}
set fp [open $::env(ECO_START)/reports/scan_chains.rpt]
foreach line [split [read $fp] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
        dict set chains $chain [list]
        set current $chain
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set name [string map {\\ {}} $name]
        dict lappend chains $current $name
        dict set chain_of $name $current
    }
}
close $fp

global_route -start_incremental

# New nets
# Cone outputs and new register outputs are named after the new netlist's
# nets, with a prefix that keeps them apart from the start database's names.
set created_nets {}
proc eco_net {name} {
    global block created_nets
    if {![dict exists $created_nets $name]} {
        set net [odb::dbNet_create $block eco_$name]
        if {$net eq "NULL"} {
            error "net eco_$name exists"
        }
        dict set created_nets $name $net
    }
    dict get $created_nets $name
}

# A net by its name in the database's netlist, where a bus bit may be
# escaped
proc database_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

# The net that a source of eco_changes.tcl names in this database. An input
# port is read behind its input buffer where it has one.
proc source_net {source} {
    global block db
    lassign $source kind first second
    switch $kind {
        cone {
            return [eco_net $first]
        }
        new_register {
            return [eco_net [dict get $::register_outputs $first]]
        }
        pin {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                error "$first is not in the database"
            }
            set iterm [$inst findITerm $second]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block eco_[$inst getName]_$second]
            }
            return [$iterm getNet]
        }
        port {
            set net [[$block findBTerm $first] getNet]
            set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        match {
            foreach name [lrange $source 1 end] {
                set net [database_net $name]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            error "none of the nets [lrange $source 1 end] is in the database"
        }
        constant {
            set tie [expr {$first ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set index [incr ::tie_count]
            set inst [odb::dbInst_create $block [$db findMaster $tie] eco_tie_$index]
            set net [odb::dbNet_create $block eco_tie_$index]
            [$inst findITerm [expr {$first ? "H" : "L"}]] connect $net
            lappend ::added_insts $inst
            return $net
        }
    }
    error "unknown source $source"
}
set tie_count 0
set added_insts {}

# New registers
# Each is the scan flip-flop of its drive and Vt, enabled for shift from the
# scan enable net of the start register that eco_cones.py named for its
# clock. Its clock pin is connected once it is placed.
set register_outputs {}
foreach register $eco_registers {
    lassign $register name master pins
    foreach entry $pins {
        lassign $entry pin source
        if {[lindex $source 0] eq "output"} {
            dict set register_outputs $name [lindex $source 1]
        }
    }
}
set new_flops {}
set created_cells {}
foreach register $eco_registers {
    lassign $register name master pins
    if {![regexp {^DFFHQN(x[1-4])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        error "$name is a $master, which has no scan twin here"
    }
    # Bus bits are escaped as in the start database's register names, which
    # the extracted parasitics and sign-off follow
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    dict set created_cells $name $inst
    foreach entry $pins {
        lassign $entry pin source
        switch [lindex $source 0] {
            output {
                [$inst findITerm $pin] connect [eco_net [lindex $source 1]]
            }
            clock_of {
                set twin [$block findInst [lindex $source 1]]
                [$inst findITerm SE] connect [[$twin findITerm SE] getNet]
                dict set new_flops $name [lindex $source 1]
            }
            default {
                [$inst findITerm $pin] connect [source_net $source]
            }
        }
    }
    lappend added_insts $inst
}

# Cone cells, under new names
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string map {$ _ . _} [string trim $name _]]]
    if {$inst eq "NULL"} {
        error "cell $name ($master) could not be created"
    }
    dict set created_cells $name $inst
    foreach entry $pins {
        lassign $entry pin source
        if {[lindex $source 0] eq "output"} {
            [$inst findITerm $pin] connect [eco_net [lindex $source 1]]
        } else {
            [$inst findITerm $pin] connect [source_net $source]
        }
    }
    lappend added_insts $inst
}

# Changed registers move to the new cones
set released {}
foreach entry $eco_reconnect {
    lassign $entry name pin source
    if {$name eq ""} {
        error "output port $pin changed, which this stage does not handle"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
    if {$old ne "NULL"} {
        lappend released $old
    }
}

# Dead logic
# A net left without loads goes, with its driver if that is a plain gate,
# and so on up the cone.
proc remove_unloaded {net} {
    global removed_cells
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [regexp {^(SDF|DFF|ICG|TAP|FILL|fake|hsr_lane)} [[[$driver getInst] getMaster] getName]]} {
        return
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
        }]
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}
set removed_cells {}
foreach net $released {
    remove_unloaded $net
}

# Scan
# Each new flip-flop joins the chain of the register that gave its clock,
# right behind it, so the chain's order stays local and its clock the same.
set chain_changes {}
dict for {name twin} $new_flops {
    if {![dict exists $chain_of $twin]} {
        error "$twin, the clock twin of $name, is on no scan chain"
    }
    set chain [dict get $chain_of $twin]
    set order [dict get $chains $chain]
    set position [lsearch -exact $order $twin]
    while {$position + 1 < [llength $order] && [dict exists $new_flops [lindex $order $position+1]]} {
        incr position
    }
    set previous [$block findInst [lindex $order $position]]
    set inst [$block findInst $name]
    set through [[$previous findITerm QN] getNet]
    if {$position + 1 < [llength $order]} {
        set next_input [[$block findInst [lindex $order $position+1]] findITerm SI]
    } else {
        set next_input [[$block findInst scan_out_buffer_$chain] findITerm A]
    }
    if {[$next_input getNet] ne $through} {
        error "chain $chain does not run from [lindex $order $position] to the next stage"
    }
    $next_input disconnect
    $next_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $through
    dict set chains $chain [linsert $order $position+1 $name]
    dict set chain_of $name $chain
    dict lappend chain_changes $chain $name
}
set fp [open $build_dir/reports/scan_chains.rpt w]
set fp_clock [open $::env(ECO_START)/reports/scan_chains.rpt]
set clocks {}
foreach line [split [read $fp_clock] \n] {
    if {[regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} {
        dict set clocks $chain $clock
    }
}
close $fp_clock
dict for {chain order} $chains {
    puts $fp "chain $chain clock [dict get $clocks $chain] length [llength $order]"
    foreach name $order {
        puts $fp "  [string map {[ \\[ ] \\]} $name]"
    }
}
close $fp
global_connect

# Placement
# A new cell goes to the free run of sites nearest the mean of the placed
# cells that it shares nets with, and takes the place of the fillers there.
# Legalization then runs with every start cell locked, so that only new
# cells move.
proc connected_mean {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            set box [$neighbour getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Free runs by row: fillers side by side, as {x_min x_max fillers}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
foreach row [$block getRows] {
    set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set fillers_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend fillers_by_row [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax] $inst]
    }
}
set runs {}
dict for {row fillers} $fillers_by_row {
    set row_runs {}
    set current {}
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x0 x1 inst
        if {[llength $current] && [lindex $current 1] == $x0} {
            lset current 1 $x1
            lset current 2 [concat [lindex $current 2] [list $inst]]
        } else {
            if {[llength $current]} {
                lappend row_runs $current
            }
            set current [list $x0 $x1 [list $inst]]
        }
    }
    if {[llength $current]} {
        lappend row_runs $current
    }
    dict set runs $row $row_runs
}
unset fillers_by_row

# Takes the run nearest (x, y) that is at least width long, removes the
# fillers under [x, x + width) and returns the spot
proc take_spot {x y width} {
    global runs row_height row_base cleared
    set row [expr {int(($y - $row_base) / $row_height)}]
    set best {}
    set best_cost 1e30
    for {set step 0} {$step < 40} {incr step} {
        foreach candidate [lsort -unique [list [expr {$row - $step}] [expr {$row + $step}]]] {
            if {![dict exists $runs $candidate]} {
                continue
            }
            set index 0
            foreach run [dict get $runs $candidate] {
                lassign $run x0 x1
                if {$x1 - $x0 >= $width} {
                    set spot [expr {min(max($x - $width / 2.0, $x0), $x1 - $width)}]
                    set cost [expr {abs($spot + $width / 2.0 - $x) + abs($candidate - $row) * $row_height}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $candidate $index $spot]
                    }
                }
                incr index
            }
        }
        if {$best ne {} && $best_cost < ($step + 1) * $row_height} {
            break
        }
    }
    if {$best eq {}} {
        error "no free run of $width near $x $y"
    }
    lassign $best candidate index spot
    set row_runs [dict get $runs $candidate]
    lassign [lindex $row_runs $index] x0 x1 fillers
    set spot_end [expr {$spot + $width}]
    set kept_left {}
    set kept_right {}
    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $spot} {
            lappend kept_left $filler
        } elseif {[$box xMin] >= $spot_end} {
            lappend kept_right $filler
        } else {
            odb::dbInst_destroy $filler
            incr cleared
        }
    }
    set replacement {}
    if {[llength $kept_left]} {
        lappend replacement [list $x0 [[[lindex $kept_left end] getBBox] xMax] $kept_left]
    }
    if {[llength $kept_right]} {
        lappend replacement [list [[[lindex $kept_right 0] getBBox] xMin] $x1 $kept_right]
    }
    dict set runs $candidate [lreplace $row_runs $index $index {*}$replacement]
    list [expr {round($spot)}] [expr {$row_base + $candidate * $row_height}]
}

# New cells connected to start cells go first, then those that connect only
# to new cells, once their neighbours have places.
set cleared 0
set targets {}
set waiting $added_insts
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set mean [connected_mean $inst]
        if {$mean eq {}} {
            lappend next $inst
            continue
        }
        set width [[$inst getMaster] getWidth]
        set spot [take_spot {*}$mean $width]
        $inst setLocation {*}$spot
        $inst setPlacementStatus PLACED
        dict set targets [$inst getName] $spot
    }
    if {[llength $next] == [llength $waiting]} {
        error "[llength $next] new cells connect to no placed cell"
    }
    set waiting $next
}
puts "ECO: $cleared fillers taken out"

proc legalize_new_cells {names} {
    global start_cells
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }
}
set added_names {}
foreach inst $added_insts {
    dict set added_names [$inst getName] 1
}
legalize_new_cells $added_names
set moves {}
foreach inst $added_insts {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] x1 y1
    lappend moves [list [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}] [$inst getName]]
}
set moves [lsort -real -decreasing -index 0 $moves]
puts "ECO: largest moves in legalization (um): [lrange $moves 0 4]"

# Branches to the new logic
# Where a start cell's net reaches new cells far away, a buffer beside the
# driver takes the new loads, so that the start net keeps its load and
# slew and the far wire gets a stronger driver.
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set branch_buffers 0
set branched {}
foreach inst $added_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL" || [dict exists $added_names [[$driver getInst] getName]]} {
            continue
        }
        dict lappend branched [$net getName] $iterm
    }
}
dict for {name loads} $branched {
    set driver NULL
    foreach other [[[lindex $loads 0] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    lassign [center_of [$driver getInst]] x y
    set far 0.0
    foreach load $loads {
        lassign [center_of [$load getInst]] lx ly
        set far [expr {max($far, (abs($lx - $x) + abs($ly - $y)) / $dbu)}]
    }
    if {$far < $eco_branch_distance} {
        continue
    }
    set pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
    set label eco_branch_[incr branch_buffers]
    set buffer [insert_buffer -buffer_cell $eco_branch_buffer -load_pins $pins -buffer_name $label -net_name $label]
    if {[catch {$buffer getName}]} {
        set buffer [$block findInst [get_full_name $buffer]]
    }
    $buffer setLocation {*}[take_spot $x $y [[$buffer getMaster] getWidth]]
    $buffer setPlacementStatus PLACED
    lappend added_insts $buffer
    dict set added_names [$buffer getName] 1
}
puts "ECO: $branch_buffers branch buffers"
legalize_new_cells $added_names

# Clock leaves
# Hung on their twins' leaf, the 24 new flip-flops put 16 loads on one leaf
# buffer, which then clocked its old registers 8 ps later and cut a hold
# path into them to 1.8 ps (run r16). Hung one a leaf on the nearest start
# register's leaf, a new flip-flop could still add 10 fF of wire to a leaf
# and make its registers 12 ps late. New flip-flops therefore get leaf
# buffers of their own, beside them, each fed from the net that drives the
# nearest leaf buffer of their clock, so they sit at the leaves' depth and no
# start register's clock changes.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return "gated"
        }
        set net [$input getNet]
    }
    return ""
}
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set clocks_flops 0
    foreach sink [$output getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
            set clocks_flops 1
            break
        }
    }
    set root [clock_root $output]
    if {$clocks_flops && $root ni {"" gated}} {
        dict lappend leaf_buffers $root $inst
    }
}
set clock_groups {}
set clock_buffers 0
foreach name [dict keys $new_flops] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set root [clock_root [[[$block findInst [dict get $new_flops $name]] findITerm CLK] getNet]]
    lassign [center_of $inst] x y
    set group ""
    foreach candidate [dict keys $clock_groups] {
        lassign [dict get $clock_groups $candidate] group_root group_x group_y count
        if {$group_root eq $root && $count < $eco_clock_group_size
            && abs($group_x - $x) + abs($group_y - $y) < $eco_clock_group_distance * $dbu} {
            set group $candidate
            break
        }
    }
    if {$group eq ""} {
        set nearest NULL
        set best_distance 1e30
        foreach leaf [dict get $leaf_buffers $root] {
            lassign [center_of $leaf] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set nearest $leaf
                set best_distance $distance
            }
        }
        set group eco_clock_[incr clock_buffers]
        set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] ${group}_buffer]
        set net [odb::dbNet_create $block $group]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[take_spot $x $y [[$buffer getMaster] getWidth]]
        $buffer setPlacementStatus PLACED
        lappend added_insts $buffer
        dict set added_names [$buffer getName] 1
        dict set clock_groups $group [list $root $x $y 0]
    }
    $clock_pin connect [$block findNet $group]
    dict set clock_groups $group [lreplace [dict get $clock_groups $group] 3 3 \
        [expr {[lindex [dict get $clock_groups $group] 3] + 1}]]
}
puts "ECO: new flip-flops on $clock_buffers leaf buffers of their own"
legalize_new_cells $added_names

# Matched nets
# Where the database holds several nets of the function that a new cell
# reads, such as the branches of a buffer tree, the cell reads the one whose
# driver is nearest.
set matched_pins {}
foreach cell [concat $eco_cells $eco_registers] {
    lassign $cell name master pins
    foreach entry $pins {
        lassign $entry pin source
        if {[lindex $source 0] eq "match" && [llength $source] > 2} {
            lappend matched_pins [list $name $pin [lrange $source 1 end]]
        }
    }
}
set rewired 0
foreach entry $matched_pins {
    lassign $entry name pin candidates
    set inst [dict get $created_cells $name]
    lassign [center_of $inst] x y
    set best NULL
    set best_distance 1e30
    foreach candidate $candidates {
        set net [database_net $candidate]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [center_of [$iterm getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    set iterm [$inst findITerm $pin]
    if {$best ne "NULL" && [$iterm getNet] ne $best} {
        $iterm disconnect
        $iterm connect $best
        incr rewired
    }
}
puts "ECO: $rewired inputs moved to a nearer net of the same function"
check_placement -verbose

# Nets to route again: every net of a new cell and every net whose pins
# changed
proc touched_nets {insts} {
    set touched {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}
set touched [touched_nets $added_insts]
foreach entry $eco_reconnect {
    set net [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Hold of the new and changed registers, on global routes
# A data pin under the margin at FF gets a buffer in front of it, placed
# beside its register, until it meets the margin. These pins are reached only
# through new or changed logic, so no other path changes.
set endpoints {}
foreach register [dict keys $new_flops] {
    lappend endpoints $register/D
}
foreach entry $eco_reconnect {
    lappend endpoints [lindex $entry 0]/[lindex $entry 1]
}

# Shift paths into and out of the new flip-flops, whose clock leaves differ
# from their neighbours' on the chain
dict for {chain order} $chains {
    set previous_new 0
    foreach name $order {
        if {[dict exists $new_flops $name] || $previous_new} {
            lappend endpoints $name/SI
        }
        set previous_new [dict exists $new_flops $name]
    }
}
proc hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -to [get_pins $pin]]
    if {![llength $paths]} {
        error "$pin has no hold check"
    }
    get_property [lindex $paths 0] slack
}
proc short_of_hold {round} {
    global endpoints eco_hold_margin
    set ::SIGNOFF_ROLE fast
    read_constraints
    set short {}
    foreach pin $endpoints {
        set slack [hold_slack $pin]
        if {$slack < $eco_hold_margin} {
            lappend short $pin
            puts "ECO: hold of $pin [format %.1f $slack] ps, round $round"
        }
    }
    unset ::SIGNOFF_ROLE
    read_constraints
    return $short
}

proc buffer_hold {short} {
    global block added_insts added_names hold_buffers eco_hold_buffer
    set buffers {}
    foreach pin $short {
        set inst [$block findInst [file dirname $pin]]
        set name eco_hold_[incr hold_buffers]
        set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
            -buffer_name $name -net_name $name]
        if {[catch {$buffer getName}]} {
            set buffer [$block findInst [get_full_name $buffer]]
        }
        lassign [center_of $inst] x y
        $buffer setLocation {*}[take_spot $x $y [[$buffer getMaster] getWidth]]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend added_insts $buffer
        dict set added_names [$buffer getName] 1
    }
    return $buffers
}

# Slews over the repair limit on the nets of new cells. Sign-off's
# extraction read slews up to 7% above the router's (run r07), hence the
# limit under the kit's 320 ps.
proc slew_drivers {} {
    global block added_names eco_slew_limit touched
    set_max_transition $eco_slew_limit [current_design]
    tee -variable slew_report {report_check_types -max_slew -violators}
    # SDC cannot remove a limit, so this one is raised out of the way and
    # the kit's own applies again.
    set_max_transition 100000 [current_design]
    set drivers {}
    foreach line [split $slew_report \n] {
        if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} {
            continue
        }
        set db_net [$block findNet [get_full_name $net]]
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[dict exists $added_names [$driver getName]]} {
                    dict set drivers [$driver getName] $driver
                } elseif {[dict exists $touched [$db_net getName]]} {
                    dict set drivers [$db_net getName] $db_net
                }
            }
        }
    }
    return [dict values $drivers]
}

# The next drive of a new cell's family, same Vt. A start cell's net that
# new loads put over the limit gets a buffer beside its driver for them.
proc size_up {drivers} {
    global dont_use added_names added_insts eco_branch_buffer block
    set sized {}
    foreach inst $drivers {
        if {[string match *dbNet* $inst]} {
            set loads {}
            set driver NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[dict exists $added_names [[$iterm getInst] getName]]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            if {![llength $loads] || ([llength $loads] == 1 && [string match eco_branch* [get_full_name [get_cells -of_objects $loads]]])} {
                error "[$inst getName], a start cell's net, is over the slew limit with no new load to take off"
            }
            set label eco_branch_[incr ::branch_buffers]
            set buffer [insert_buffer -buffer_cell $eco_branch_buffer -load_pins $loads -buffer_name $label -net_name $label]
            if {[catch {$buffer getName}]} {
                set buffer [$block findInst [get_full_name $buffer]]
            }
            $buffer setLocation {*}[take_spot {*}[center_of $driver] [[$buffer getMaster] getWidth]]
            $buffer setPlacementStatus PLACED
            lappend added_insts $buffer
            dict set added_names [$buffer getName] 1
            puts "ECO: [$inst getName] gets a branch buffer for [llength $loads] new loads"
            lappend sized $buffer
            continue
        }
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.+)x([0-9]+)([a-z]*)(_ASAP7_75t_(R|L|SL))$} $master_name -> base drive suffix tail]} {
            error "[$inst getName] ($master_name) has no drive to raise"
        }
        set larger ""
        foreach next {2 3 4 5 6 8 10 12 16} {
            if {$next <= $drive || $larger ne ""} {
                continue
            }
            foreach variant [list $suffix f ""] {
                set name ${base}x$next$variant$tail
                set barred 0
                foreach pattern $dont_use {
                    if {[string match $pattern $name]} {
                        set barred 1
                    }
                }
                if {!$barred && $larger eq "" && [llength [get_lib_cells -quiet */$name]]} {
                    set larger $name
                }
            }
        }
        if {$larger eq ""} {
            set output NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            set net [$output getNet]
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]} else continue
            }]
            set x 0.0
            set y 0.0
            foreach iterm [$net getITerms] {
                lassign [center_of [$iterm getInst]] load_x load_y
                set x [expr {$x + $load_x / [llength [$net getITerms]]}]
                set y [expr {$y + $load_y / [llength [$net getITerms]]}]
            }
            set label eco_drive_[incr ::branch_buffers]
            set buffer [insert_buffer -buffer_cell $eco_branch_buffer -load_pins $loads -buffer_name $label -net_name $label]
            if {[catch {$buffer getName}]} {
                set buffer [$block findInst [get_full_name $buffer]]
            }
            $buffer setLocation {*}[take_spot $x $y [[$buffer getMaster] getWidth]]
            $buffer setPlacementStatus PLACED
            lappend added_insts $buffer
            dict set added_names [$buffer getName] 1
            puts "ECO: [$inst getName] ($master_name) has no larger cell and gets a buffer for its [llength $loads] loads"
            lappend sized $buffer
            continue
        }
        replace_cell [$inst getName] $larger
        puts "ECO: [$inst getName] $master_name -> $larger"
        lappend sized $inst
    }
    return $sized
}

# One round of repairs in an incremental session of the global router
proc repair_round {short slow} {
    global added_names touched
    global_route -start_incremental
    set changed [concat [buffer_hold $short] [size_up $slow]]
    legalize_new_cells $added_names
    foreach net [dict values [touched_nets $changed]] {
        dict set touched [$net getName] $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# The router may stop with a few violations, and a further call goes on
# from its wires.
proc route_detailed {} {
    global build_dir signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set fp [open $build_dir/reports/eco_drc.rpt]
        set markers [regexp -all -line {^violation type:} [read $fp]]
        close $fp
        puts "ECO: detailed route call $call left $markers violations"
        if {$markers == 0} {
            return
        }
    }
    error "ECO routing left $markers violations, see reports/eco_drc.rpt"
}

proc extracted_parasitics {} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    read_spef -corner ss $build_dir/eco.spef
    read_spef -corner ff $build_dir/eco.spef
    read_constraints
}

# Rounds on global routes, then on extracted wires once routed, since the
# two read the crossing from aclk up to 10 ps apart (run r16).
set hold_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set short [short_of_hold $round]
    set slow [slew_drivers]
    if {![llength $short] && ![llength $slow]} {
        break
    }
    repair_round $short $slow
}
route_detailed
for {set round 1} {$round <= 3} {incr round} {
    extracted_parasitics
    set short [short_of_hold "$round after routing"]
    set slow [slew_drivers]
    if {![llength $short] && ![llength $slow]} {
        break
    }
    repair_round $short $slow
    route_detailed
}
if {[llength $short] || [llength $slow]} {
    error "[llength $short] hold and [llength $slow] slew misses of new cells remain"
}
puts "ECO: $hold_buffers hold buffers"

# Fillers go back after routing, as at the finish of the flow
check_placement -verbose
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
puts "ECO: [llength $added_insts] cells added, [llength $removed_cells] removed, [dict size $touched] nets routed again"
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Record of the change
set fp [open $build_dir/reports/eco_changes.rpt w]
puts $fp "cells added [llength $added_insts]"
foreach inst $added_insts {
    puts $fp "  [$inst getName] [[$inst getMaster] getName]"
}
puts $fp "cells removed [llength $removed_cells]"
foreach name $removed_cells {
    puts $fp "  $name [lindex [dict get $start_cells $name] 0]"
}
puts $fp "nets routed again [dict size $touched]"
dict for {chain names} $chain_changes {
    puts $fp "chain $chain: [llength $names] flip-flops added, length [llength [dict get $chains $chain]]"
}
close $fp

write_db $build_dir/eco.odb

# Final database, DEF and netlist, and timing on extracted wires
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_supplies.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
read_constraints
report_stage final
tee -file $build_dir/reports/final_skew.rpt {report_clock_skew -digits 1}
tee -file $build_dir/reports/final_skew.rpt -append {report_clock_latency -digits 1}
