# Hand-off views of a routed level, one a session: the abstract, the timing
# model at one corner, or the constraints of one mode

source [file dirname [info script]]/common.tcl

set view $::env(VIEW)
read_lefs
if {$view in {ss tt ff}} {
    read_corner_libs [string toupper $view]
} elseif {$view ne "lef"} {
    read_corner_libs SS
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Timing model
# One corner a session, since with several loaded every model takes the slow
# clock-to-output. The constraints are read from a copy without the driving
# cells, which the model would count into every arc, clock included. The
# level above brings its own drivers. Typical-only memories take the
# derates of the model's corner. In every view the wires are read first, so
# that port delays count from the mean clock arrival on them.
if {$view in {ss tt ff}} {
    set copy $build_dir/view_constraints/$view
    file mkdir $copy
    foreach sdc [glob constraints/*.sdc] {
        set in [open $sdc]
        set text [read $in]
        close $in
        set out [open $copy/[file tail $sdc] w]
        puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
        close $out
    }
    set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} $view]
    source $platform_dir/setRC.tcl
    read_spef $build_dir/final.spef
    read_sdc $copy/$design.func.sdc
    write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
    exit
}

# Constraints of one mode as numbers, with port delays from this layout's
# mean clock arrival at SS, so that they read without the sign-off command's script
if {$view in {func shift}} {
    source $platform_dir/setRC.tcl
    read_spef $build_dir/final.spef
    read_sdc constraints/$design.$view.sdc
    write_sdc $build_dir/$design.$view.sdc
    exit
}

# Abstract
# A level without feeder bands is closed on every layer that it uses.
if {![info exists feeder_layer]} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    exit
}

# The router closes every layer in use over the whole die, feeder bands too.
# The feeder layer's obstruction is therefore rewritten as the strips between
# the lane's own routing blockages on that layer.
set raw $build_dir/${design}_closed.lef
write_abstract_lef -bloat_occupied_layers $raw

set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $feeder_layer} {
        lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set strips {}
set bottom 0.0
foreach band [lsort -real -index 0 $bands] {
    lassign $band low high
    if {$low > $bottom} {
        lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $low]
    }
    set bottom $high
}
if {$bottom < $height} {
    lappend strips [format "     RECT  0 %.3f %.3f %.3f ;" $bottom $width $height]
}

set in [open $raw]
set lines [split [read $in] \n]
close $in
set out [open $build_dir/$design.lef w]
set in_obstruction 0
set layer ""
set rewritten 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        puts $out $line
        if {$layer eq $feeder_layer} {
            puts $out [join $strips \n]
            incr rewritten
        }
        continue
    }
    if {$in_obstruction && $layer eq $feeder_layer && [regexp {^\s*RECT} $line]} {
        continue
    }
    puts $out $line
}
close $out
if {$rewritten != 1 || ![llength $bands]} {
    error "abstract: no obstruction on $feeder_layer to open, or no feeder bands"
}
