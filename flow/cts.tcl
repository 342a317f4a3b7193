# Clock tree, then repair at SS for setup and at FF for hold

source [file dirname [info script]]/common.tcl

load_stage 5_scan_stitch read_repair_views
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
read_constraints
stage_hook constraints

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

# Typical-only macros take their derates by role, and one session holds one
# set. Hold is repaired with those of the fast corner, setup with the slow.
if {$cts_hold_repair} {
    set ::SIGNOFF_ROLE fast
    read_constraints
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    unset ::SIGNOFF_ROLE
    read_constraints
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
