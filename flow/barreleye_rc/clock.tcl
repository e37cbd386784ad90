# barreleye_rc clock tree

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the placement
open_stage $build_dir/3_place.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Time clock wires on the upper layers
# The tree's long branches are routed on Metal4 and Metal5, whose resistance is a quarter of Metal2's.
set_wire_rc -clock -layer Metal4

# Hold the clock gates where placement put them
# The tree builder otherwise moves each gate to the middle of its loads, up to 600 um away from its enable
# logic, which then misses setup by over 3 ns.
foreach inst [instances_of sg13g2_slgcp_1] {
    $inst setPlacementStatus LOCKED
}

# Build the tree
# The library allows a fanout of 8, on clock nets too. Leaves of at most 7 sinks keep a spare load on each
# for flops that a later change adds. Dummy loads stay off: with three corners loaded the tree builder finds
# no physical cell for them (CTS-0118).
set clock_leaf_loads 7
set clock_leaf_diameter 60
set clock_buffer_distance 200
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size $clock_leaf_loads \
    -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -balance_levels \
    -dont_use_dummy_load
global_connect

# Time with the built tree
# Port budgets follow the tree, so the constraints are read again once it exists.
set ::clock_tree_built 1
read_constraints free
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_arrivals_built.txt
report_timing_summary $build_dir/reports/cts_timing_built.txt

# Repair hold
# Setup repair after the tree is left out of this pass: on the clock gates' enables it made no progress
# in 10 minutes.
repair_timing -hold -hold_margin 0.03
global_connect

# Legalize
foreach inst [instances_of sg13g2_slgcp_1] {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_timing_summary $build_dir/reports/cts_timing_free.txt
report_clock_arrivals $build_dir/reports/cts_arrivals.txt
report_area $build_dir/reports/cts_cells.txt
save_stage 4_cts
