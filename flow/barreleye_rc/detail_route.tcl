# barreleye_rc detailed routing

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
# Route on 14 threads
# Detailed routing is most of the run time and the only stage that runs alone on the machine.
set_thread_count 14

# Open the global routes
set ::clock_tree_built 1
open_stage $build_dir/5_1_grt.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route in detail
# The global routes still overflow. The first round alone takes about 25 minutes on 14 threads and had
# 36,393 violations at 70%, so the router stops after it and what remains is reported.
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 1 \
    -verbose 1
save_stage 5_route

# Check antennas on the routed wires
check_antennas -report_file $build_dir/reports/route_antennas.txt
