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
    -dont_use_dummy_load
global_connect

# Time with the built tree
# Port budgets follow the tree, so the constraints are read again once it exists.
set ::clock_tree_built 1
read_constraints free
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_arrivals_built.txt

# Clock the SRAMs about 1 ns early
# The SRAMs' hold time on their inputs reaches 1.15 ns at the slow corner, and with the SRAMs balanced to
# the registers hold repair added 3,916 buffers beside their pins. Each SRAM clock pin is moved up its
# branch to the first net that arrives at least sram_clock_lead earlier and still has a free load. Their
# inputs come from registers and had margin. Their outputs gain the same time.
set sram_clock_lead 1.0
set moved 0
foreach inst [sram_instances] {
    set clock_pin [$inst findITerm A_CLK]
    set target [expr {[get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] - $sram_clock_lead}]
    set net [$clock_pin getNet]
    set chosen ""
    while {$chosen eq ""} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            break
        }
        set net [[$buffer findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$driver eq ""} {
            break
        }
        set arrival [get_property [get_pins $driver] arrival_max_rise]
        if {[$net getITermCount] < 8 && $arrival <= $target} {
            set chosen $net
        }
    }
    if {$chosen eq ""} {
        error "clock: no earlier net with a free load for [$inst getName]"
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    incr moved
}
puts "report: $moved SRAM clock pins moved $sram_clock_lead ns up the tree"
estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/cts_arrivals_srams.txt
report_timing_summary $build_dir/reports/cts_timing_built.txt

# Repair setup, then hold
# A full setup repair after the tree did not end its first pass in 8 minutes on the enable of a kept
# same-cycle gate (u_intake.g_slot[1].u_progress_gate, -0.96 ns; runs 10 and 11). Without buffering, sizing
# alone took that enable from -0.99 to above -0.5 ns within ten moves, and then worked through the other 811
# endpoints at about one a second. The repair is held to sizing and pin swaps on the worst fifth of the
# violating endpoints, which bounds its time; the stage after detailed routing repairs the rest on extracted
# parasitics.
repair_timing -setup -sequence "unbuffer,sizeup,swap" -setup_margin 0.05 -repair_tns 20
report_timing_summary $build_dir/reports/cts_timing_setup.txt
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
