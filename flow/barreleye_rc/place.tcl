# barreleye_rc placement repair

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the global placement
open_stage $build_dir/3_1_global_place.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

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
