# Parasitics of release 1.2's final layout by the extractor that revision 3's
# final stage uses (flow/spare_eco_final.tcl), so that timing models written
# from them differ from revision 3's only by the change. BUILD_DIR holds a
# link to release 1.2's final database and DEF.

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
