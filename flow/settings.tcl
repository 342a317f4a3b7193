# Settings of a level that the given scripts name, as "name value" lines for
# a stage's stamp
# Usage: BUILD_DIR=FOLDER tclsh flow/settings.tcl LEVEL SCRIPT...

set design [lindex $argv 0]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}

set before [info vars]
source [file dirname [info script]]/$design.tcl
set settings [lsort [lmap name [info vars] {if {$name in $before || $name eq "before"} continue else {set name}}]]
if {![llength $settings]} {
    error "settings: flow/$design.tcl sets nothing"
}

# A setting counts where its name stands as a word in any script, comments
# included, so that no use of it is missed.
set text ""
foreach script [lrange $argv 1 end] {
    set in [open $script]
    append text [read $in]
    close $in
}
foreach name $settings {
    if {[regexp "\\m$name\\M" $text]} {
        puts [list $name [set $name]]
    }
}
