# Layout picture of a level from its DEF, for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# With PICTURE_HIGHLIGHT (patterns), only the standard cells that it names
# are drawn, with the blocks and memories, and no wires. The highlight
# command needs the interactive window, so the other cells are taken out of
# this session's copy instead. The picture is cut to the box round the named
# cells, with a margin in um, or to PICTURE_AREA (x0 y0 x1 y1 in um).
set options {}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        set named 0
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            if {[string match $pattern [$inst getName]]} {
                set named 1
            }
        }
        if {!$named && ![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    foreach inst [$block getInsts] {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            if {[string match $pattern [$inst getName]]} {
                set bbox [$inst getBBox]
                if {$box eq {}} {
                    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
                } else {
                    set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
                        [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
                }
                break
            }
        }
    }
    if {$box eq {}} {
        error "no cell matches $::env(PICTURE_HIGHLIGHT)"
    }
    if {[info exists ::env(PICTURE_AREA)]} {
        lappend options -area $::env(PICTURE_AREA)
    } else {
        set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
        lappend options -area [list [expr {([lindex $box 0] - $margin) / $dbu}] [expr {([lindex $box 1] - $margin) / $dbu}] \
            [expr {([lindex $box 2] + $margin) / $dbu}] [expr {([lindex $box 3] + $margin) / $dbu}]]
    }
}

# The supply straps cover the whole die, so they are left out of the picture
# to show cells, blocks and signal wires.
save_image -width $::env(PICTURE_WIDTH) {*}$options -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
exit
