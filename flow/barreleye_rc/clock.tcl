# barreleye_rc clock tree

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the placement
open_stage $build_dir/3_place.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Build the tree
# The library allows a fanout of 8, on clock nets too. Leaves of at most 7 sinks keep a spare load on each
# for flops that a later change adds. Dummy loads stay off: with three corners loaded the tree builder finds
# no physical cell for them (CTS-0118).
clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 7 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -balance_levels \
    -dont_use_dummy_load
global_connect

# Time with the built tree
# Port budgets follow the tree, so the constraints are read again once it exists.
set ::clock_tree_built 1
read_constraints free
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.03
global_connect

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_timing_summary $build_dir/reports/cts_timing_free.txt
report_clock_skew > $build_dir/reports/cts_skew.txt
report_area $build_dir/reports/cts_cells.txt
save_stage 4_cts
