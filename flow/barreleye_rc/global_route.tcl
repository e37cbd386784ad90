# barreleye_rc global routing

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the clock tree with the memories' diodes
set ::clock_tree_built 1
open_stage $build_dir/4_1_diodes.odb free
set_router_default_vias

# Derate the routing layers
# The global router takes a layer over a macro as blocked when the layer below is obstructed and the layer
# above is out of its range. With Metal5 at the top of the range, Metal5 over each column lost almost all
# its capacity (17 of 17 tracks used over column 0, which 25 nets cross), so TopMetal1 joins the range with
# no capacity and no signal can be routed on it (runs/floorplan.rst).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take the non-default rules off the clock nets
# Where overflow remains after the rounds, the global router drops the rule of one congested clock net and
# starts the rounds again. With 377 ruled nets on the columns floorplan (run 10) it ran three sets of 12
# rounds in 40 minutes, two nets dropped, without an end.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "report: $ruled nets without their non-default rule"

# Route globally
# After the tree of run 12, 12 rounds left 948 overflows (Metal2 323, Metal4 622) in about six minutes, so
# the router gets 30.
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# No repair on the global routes
# Repair with incremental global routing did not finish its first pass of repair_design in about 25 minutes
# on run 11 or in 10 minutes on run 12 (65,690 nets, none repaired yet). Incremental global routing is a
# known slow path of the router, which its own flow scripts skip (SKIP_INCREMENTAL_REPAIR). Hold is met at
# every corner after the tree; slew, capacitance, setup and hold are repaired on extracted parasitics after
# detailed routing (route_fix.tcl), and antennas after detailed routing (route_antenna.tcl).

# Time on the global routes
estimate_parasitics -global_routing
report_timing_summary $build_dir/reports/grt_timing_free.txt

# Fill the rows
# Decap cells break Metal1 spacing beside some cells, so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Give the detailed router the signal layers back
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
save_stage 5_1_grt
