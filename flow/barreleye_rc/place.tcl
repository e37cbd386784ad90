# barreleye_rc placement

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the floorplan
open_stage $build_dir/2_floorplan.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place globally
# A density of 0.6 keeps the lane channels near half full, as planned. Timing-driven mode keeps the buffering
# it does on the way; without it, fanout trees of weak buffers left the slow corner 12 ns worse. Routability
# mode inflates the cells where its own global routes overflow, which cut the trial route's overflow from
# 4,595 to 3,455 (runs/floorplan.rst). Its routes need the flow's derating and TopMetal1 in the range, as in
# global routing.
set place_density 0.6
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Stitch the scan chains by placement
source flow/barreleye_rc/scan.tcl

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Repair slew, capacitance, fanout and long wires
repair_design -slew_margin 20 -cap_margin 20

# Repair setup on the worst paths
repair_timing -setup -skip_last_gasp

# Remove strings of rebuffer cells
# Timing repair leaves chains of small buffers on side paths of the egress walk, which cost more than they save.
# remove_buffers with no names strips every buffer, so it runs only on a list that is not empty.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName] [[$iterm getInst] getName]
        }
    }
}
set chained [lsort -unique $chained]
puts "report: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
}

# Repair again by sizing and pin swaps only
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"

# Connect the supplies of the cells that repair added
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_timing_summary $build_dir/reports/place_timing_free.txt
report_area $build_dir/reports/place_cells.txt

# Save
save_stage 3_place
write_def $build_dir/3_place.def
