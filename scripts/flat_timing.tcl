# Flat timing of the top with every lane's netlist and parasitics, at one
# corner: setup at SS, hold at FF

source [file join [file dirname [info script]] checks_common.tcl]

set corner $::env(CHECK_CORNER)
set check [dict get {SS max FF min} $corner]
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
foreach {file what} [list $top_netlist "top netlist" $lane_netlist "lane netlist" \
        $top_spef "top parasitics" $lane_spef "lane parasitics"] {
    require_file $file $what
}

set start [clock seconds]
read_kit_libs $corner
read_verilog $lane_netlist
read_verilog $top_netlist
link_design hsr

set lanes [get_cells -filter "ref_name == $lane_master" *]
if {[llength $lanes] != 8} {
    check_failed "[llength $lanes] lanes linked, 8 expected"
    report_verdict
}
read_spef $top_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}

# The memories' derates follow the corner's role, as in sign-off
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc constraints/hsr.func.sdc

# The SDC's loads come after the first read, so the parasitics are read again
read_spef $top_spef
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
}

say "loaded in [expr {[clock seconds] - $start}] s"
say "hsr flat at $corner: $top_netlist and $lane_netlist in [llength $lanes] lanes"
say "parasitics $top_spef, $lane_spef"
say "clocks [expr {$::clock_tree_built ? "propagated" : "ideal, before the top's clock tree"}]"

set name [dict get {max setup min hold} $check]
set worst [worst_slack -$check]
set total [total_negative_slack -$check]
set violating [sta::endpoint_violation_count $check]
say [format "%s at %s: worst %.1f ps, total negative %.1f ps, %d endpoints below zero" $name $corner $worst $total $violating]

say "timed in [expr {[clock seconds] - $start}] s"

# Paths through the lanes' pins, into and out of the lanes
proc path_line {path} {
    format "  %7.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach direction {input output} {
    set pins [get_pins -of_objects $lanes -filter "direction == $direction"]
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set label [dict get {input "into lanes" output "out of lanes"} $direction]
    if {![llength $paths]} {
        check_failed "no timed $name path $label"
        continue
    }
    say "worst $name paths $label:"
    foreach path $paths {
        say [path_line $path]
    }
}

if {$worst < 0} {
    check_failed [format "%s slack %.1f ps at %s" $name $worst $corner]
}

# The top's own sign-off run, which times each lane by its Liberty view
set report build/signoff/hsr/report.json
if {[info exists ::env(CHECK_SIGNOFF_REPORT)]} {
    set report $::env(CHECK_SIGNOFF_REPORT)
}
if {[file exists $report]} {
    package require json
    set fp [open $report]
    set figures [dict get [json::json2dict [read $fp]] figures]
    close $fp
    set pattern [dict get {max {wns|tns|setup} min {hold|whs|ths}} $check]
    set shown 0
    dict for {key value} $figures {
        if {[regexp -nocase $pattern $key] && [string is double -strict $value]} {
            say "sign-off figure $key $value ns"
            incr shown
        }
    }
    if {!$shown} {
        check_failed "no $name figure found in $report"
    }
} elseif {$::clock_tree_built} {
    check_failed "no sign-off report at $report to compare with"
} else {
    say "no sign-off report yet at $report, nothing to compare"
}
report_verdict
