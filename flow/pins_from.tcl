# Pins of the floorplan set to those of an earlier release's DEF, so that
# the chip sees the same abstract

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Signal pins of the DEF: one layer and shape each, placed unrotated
set in [open $reference_pins]
set text [read $in]
close $in
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$reference_pins: not in the database's units"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$reference_pins has no PINS section"
}
set pins {}
foreach entry [regexp -all -inline {\n\s+- [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) \+ NET \S+} $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> status x y]} {
        error "$reference_pins: pin $name is not one unrotated shape"
    }
    dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        error "$reference_pins has no pin $name"
    }
    lassign [dict get $pins $name] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr moved
}
if {$moved != [dict size $pins]} {
    error "the design has $moved signal pins and $reference_pins [dict size $pins]"
}
puts "pins set from $reference_pins: $moved"

save_stage 1_floorplan
