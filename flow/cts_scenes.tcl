# Clock tree of the respin, then repair with setup read at SS and hold at FF
# as sign-off reads them

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

# The setup repair below also pads hold where it finds misses. In one
# session with both corners under the slow role's constraints it padded the
# memories' inputs against the slow corner's derates at FF: 1,432 hold cells
# on run r21, with the worst at -102 ps on a bank's read address. Here it
# reads the scenes of the route stages.
read_scene_views
read_db $build_dir/5_scan_stitch.odb
read_scene_constraints
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_bare_ports $port_buffer
detailed_placement

# The platform's clock wire estimate is that of a thin layer. The tree's
# upper levels are routed on M5, which has about a third of its resistance.
set_wire_rc -clock -layer $clock_wire_layer

# Memory clock pins are taken off the tree's net before it is built and put
# back on the register tree after, since a separate macro tree clocks them
# far ahead of the flip-flops.
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_detached_masters} {
        continue
    }
    set iterms {}
    foreach pin $cts_detached_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [[$iterm getNet] getName]
            lappend iterms $iterm
            $iterm disconnect
        }
    }
    if {[llength $iterms]} {
        lappend detached $iterms $net
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew

foreach {iterms net} $detached {
    cts_reattach $iterms [$block findNet $net] $cts_macro_buffer
}

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_scene_constraints

# A clock timed with another, as aclk with clk, gets the other's latency at
# its registers.
foreach {clock reference} $cts_balanced_clocks {
    balance_clock $clock $reference $cts_delay_buffer
}
detailed_placement

estimate_parasitics -placement
tee -file $build_dir/reports/6_cts_skew.rpt {report_clock_skew -digits 1}
tee -file $build_dir/reports/6_cts_skew.rpt -append {report_clock_latency -digits 1}

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_stage 6_cts

save_stage 6_cts
