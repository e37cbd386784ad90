# barreleye_rc placement

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the floorplan
open_stage $build_dir/2_floorplan.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place globally
# A density of 0.6 keeps the lane channels near half full, as planned, and leaves the corridors room.
# Timing-driven mode keeps the buffering it does on the way; without it, fanout trees of weak buffers left the
# slow corner 12 ns worse. Routability mode is left off: it doubled the run time and RUDY stays below 90%.
set place_density 0.6
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Stitch the scan chains by placement
source flow/barreleye_rc/scan.tcl

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Repair slew, capacitance, fanout and long wires
repair_design -slew_margin 20 -cap_margin 20

# Repair setup on the worst paths
repair_timing -setup -skip_last_gasp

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
