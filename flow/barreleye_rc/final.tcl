# barreleye_rc final views

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/parasitics.tcl
set_thread_count $threads

# Open the routed design
# The base comes from the last antenna round after the third repair round (route_antenna_fix.tcl); the ECO
# revision names its own routed stage (FINAL_SOURCE=5_route).
set final_source 5_10_antenna
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
    set final_source $::env(FINAL_SOURCE)
}
set ::clock_tree_built 1
open_stage $build_dir/$final_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Write the database and DEF before extraction
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build_dir/6_final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Report timing with the extracted parasitics at each corner's capacitance (parasitics.tcl)
read_corner_parasitics $build_dir/6_final.spef
report_timing_summary $build_dir/reports/final_timing_free.txt
report_area $build_dir/reports/final_cells.txt
