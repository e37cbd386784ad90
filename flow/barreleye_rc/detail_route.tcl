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

# Route in detail until no violation is left
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1

# Repair the antennas that the routed wires show, then route the changed nets
check_antennas -report_file $build_dir/reports/route_antennas_first.txt
repair_antennas -ratio_margin 10 -iterations 3
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt
save_stage 5_route
