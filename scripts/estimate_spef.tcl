# Estimated parasitics of a placed DEF, for flat timing before extraction

source [file join [file dirname [info script]] checks_common.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_kit_libs SS
read_def $::env(CHECK_DEF)
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
