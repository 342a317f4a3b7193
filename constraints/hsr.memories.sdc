# Typical-only memories at the top

# The span banks and visibility buffers have a typical view alone. The kit's
# own cells are about 1.45 times slower at SS and 0.7 times as fast at FF as
# at TT, so that ratio scales the memories' arcs on the side that it makes
# worse (late at SS, early at FF), and a 10% derate each way comes on top.
# Their setup and hold checks grow by the larger of 1 and the ratio, and 10%.
# The role comes from the sign-off run. A session without one, such as
# synthesis, is taken as the slow corner.
set memory_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set memory_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set memory_role $::env(SIGNOFF_ROLE)
}
set memory_scale [dict get {slow 1.45 typical 1.0 fast 0.7} $memory_role]
set memory_early [expr {min($memory_scale, 1.0) * 0.90}]
set memory_late [expr {max($memory_scale, 1.0) * 1.10}]
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

set_timing_derate -early -cell_delay $memory_early $memories
set_timing_derate -late -cell_delay $memory_late $memories
set_timing_derate -early -cell_check $memory_late $memories
set_timing_derate -late -cell_check $memory_late $memories
