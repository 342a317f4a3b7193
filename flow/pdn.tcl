# Power grid

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}
foreach {layer options} $core_straps {
    add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach {lower upper cut_pitch} $core_connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# Macro grids
foreach {name cells halo straps connects} $macro_grids {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
    foreach {layer options} $straps {
        add_pdn_stripe -grid $name -layer $layer {*}$options
    }
    foreach {lower upper cut_pitch} $connects {
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $name -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
        }
    }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
