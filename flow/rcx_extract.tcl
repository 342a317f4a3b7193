# Extraction of a routed DEF by OpenROAD's own extractor, for stages that
# must read the parasitics that sign-off reads (runs/r24_rev3_eco.rst)
# Environment: RC_LEFS (technology LEF first), RC_DEF, RC_RULES, RC_SETRC,
# RC_SPEF.

foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# The technology LEF gives its cut layers no resistance, so each takes the
# value per cut that the platform's wire settings give for timing (kilo-ohm
# there, ohm here).
set tech [ord::get_db_tech]
set settings [open $::env(RC_SETRC)]
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
        set layer [$tech findLayer $cut]
        if {$layer eq "NULL"} {
            error "the wire settings name the cut layer $cut, which the LEF lacks"
        }
        $layer setResistance [expr {$resistance * 1000.0}]
    }
}
close $settings

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
