# Fillers, final database, DEF and netlist, and timing on extracted wires

source [file dirname [info script]]/common.tcl

load_stage recover read_repair_views
set ::clock_tree_built 1
read_constraints
stage_hook constraints
set block [ord::get_db_block]

# Plain fillers only, since decaps among routed wires can break spacing
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_supplies.v

# Timing at both corners on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
# Port delays count from the mean clock arrival on these wires, as in
# leakage recovery and at sign-off.
read_constraints
report_stage final
tee -file $build_dir/reports/final_skew.rpt {report_clock_skew -digits 1}
tee -file $build_dir/reports/final_skew.rpt -append {report_clock_latency -digits 1}
