# barreleye_rc global routing

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the clock tree
set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Derate the routing layers
# The global router takes a layer over a macro as blocked when the layer below is obstructed and the layer
# above is out of its range. With Metal5 at the top of the range, Metal5 over each column lost almost all
# its capacity (17 of 17 tracks used over column 0, which 25 nets cross), so TopMetal1 joins the range with
# no capacity and no signal can be routed on it (runs/floorplan.rst).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take the non-default rules off the clock nets
# With them, the global router drops the rule of a few congested clock nets after each set of rounds and
# starts the rounds again, which took over 40 minutes without an end.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "report: $ruled nets without their non-default rule"

# Route globally
# Overflow that remains after 12 rounds is left to the detailed router and reported.
global_route -congestion_iterations 12 -allow_congestion \
    -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# Leave antennas to the detailed routes
# Repair on the global routes found 577 violations, inserted 457 diodes and 437 jumpers, then rerouted
# 1,263 nets for over 25 minutes without an end while the overflow remained. check_antennas reports them
# after detailed routing instead.

# Time on the global routes
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/grt_timing_free.txt

# Fill the rows
# Decap cells break Metal1 spacing beside some cells, so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 5_1_grt
