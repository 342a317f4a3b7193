# The longest register-to-register paths of one clock at SS, read from a
# level's final database and parasitics in BUILD_DIR, for comparing two
# layouts of the top (eco/rev3.mk, arcs). PATHS_CLOCK names the clock.

source [file dirname [info script]]/common.tcl

read_lefs
read_corner_libs SS
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_ROLE slow
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
read_sdc constraints/$design.func.sdc
set clock $::env(PATHS_CLOCK)
set from [all_registers -clock $clock -clock_pins]
set to [all_registers -clock $clock -data_pins]
if {[llength $from] == 0 || [llength $to] == 0} {
    error "no registers on clock $clock"
}
set out $::env(PATHS_REPORT)
report_checks -from $from -to $to -group_path_count 5 -format end > $out
report_checks -from $from -to $to -digits 1 >> $out
