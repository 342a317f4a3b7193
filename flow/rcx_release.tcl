# Parasitics of a final layout by OpenROAD's extractor, which reads long
# wires and diagonal coupling as the sign-off command does, in place of the
# router's final.spef, so that the timing views are written from them
# (runs/r24_rev3_eco.rst). BUILD_DIR holds the final database and DEF.

source [file dirname [info script]]/common.tcl

set ::env(RC_LEFS) [concat $platform_dir/lef/asap7_tech_1x_201209.lef \
    [lmap vt {R L SL} {set lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
    [dict keys $macro_views]]
set ::env(RC_DEF) $build_dir/final.def
set ::env(RC_RULES) $platform_dir/rcx_patterns.rules
set ::env(RC_SETRC) $platform_dir/setRC.tcl
set ::env(RC_SPEF) $build_dir/final.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [file dirname [info script]]/rcx_extract.tcl \
    > $build_dir/logs/rcx_extract.log 2>@1
