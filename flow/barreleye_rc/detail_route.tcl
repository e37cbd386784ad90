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
# The router stops when no violation is left or after route_iterations iterations. On run 12 its first
# iteration took 30 minutes at 14 threads and left 132,845 violations (60,120 Metal2 shorts), against
# 122,265 on run 11, and each later iteration takes about as long. No number of iterations that fits a
# session brings that near zero, so the layout is routed briefly and the rest of the flow and sign-off
# measure it. -droute_end_iter 1 runs iterations 0 and 1 (run 12: 103,255 violations after 51 minutes).
# Violations left stay in the routing and DRC checks of sign-off.
set route_iterations 1
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
}
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# Repair the antennas that the routed wires show, then route the changed nets
# This and every later detailed routing of a routed database (repair on extracted parasitics, the ECO)
# stops after reroute_iterations. Violations that the full routing left are worked on again by each such
# run, so without a bound each can take as long as the full routing. Iteration 0 alone is run.
set reroute_iterations 0
check_antennas -report_file $build_dir/reports/route_antennas_first.txt
write_db $build_dir/5_route_first.odb
repair_antennas -ratio_margin 10 -iterations 3
detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $reroute_iterations \
    -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt
save_stage 5_route
