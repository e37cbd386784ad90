# barreleye_rc detailed routing

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the global routes
set ::clock_tree_built 1
open_stage $build_dir/5_1_grt.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route in detail
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
save_stage 5_route

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/route_antennas.txt
