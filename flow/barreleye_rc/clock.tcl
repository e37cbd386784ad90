# barreleye_rc clock tree
#
# Two steps round the tree builder keep the routed tree close to the one it balances on estimated wires:
# 1. A driver beside each clock gate, before the tree is built. Each of the 131 clock gates
#    (sg13g2_slgcp_1), the weakest driver in the tree, drove the first buffer of its branch, which the tree
#    builder places at the centre of the branch's registers: at run 15's tree 83 of them stood over 200 um
#    away (up to 1,146 um), and on its routed layout the gates drove up to 0.39 pF with 2.15 ns of slew.
#    The builder balances on estimated wires, so the routed arrivals behind such gates came out up to 2.3 ns
#    apart. An sg13g2_buf_16 beside each gate takes the gate's whole load before the tree is built, so the
#    gate drives a few microns and the builder balances with the driver in place.
# 2. Leaves split by distance, after the tree is built. The builder's sink clusters keep their 60 um
#    diameter only where a net has many registers: at run 15's tree 379 of 1,827 leaf nets spread their
#    registers over more than 150 um, up to 1,609 um (the ingress map's tag registers, 4 registers on one
#    leaf from y = 506 to y = 1,996 um, whose routed leaf later drew 11 antenna diodes). Each leaf whose
#    registers spread over more than clock_leaf_spread is cut into groups of at most that spread; the leaf
#    buffer moves to the centre of its largest group and each other group gets a buffer of the same master at
#    its centre, on the same input net, while that net keeps within the fanout limit.
# From run 15's placement, the extracted first detailed route had a core skew of 0.622, 0.554 and 0.491 ns
# (slow, typical, fast) with both steps, against 1.317, 0.896 and 0.633 ns with neither (runs/floorplan.rst,
# run 16).

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Open the placement with the memories' diodes
open_stage $build_dir/3_2_diodes.odb free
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

# Drive each clock gate's branch from a buffer beside the gate
# The buffer takes every load of the gate's output; the tree builder then builds the branch below it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
set drivers 0
foreach gate [instances_of sg13g2_slgcp_1] {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set driver [odb::dbInst_create $block $driver_master clkdrv_$drivers]
    set driven [odb::dbNet_create $block clkdrv_net_$drivers]
    $driven setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $driven
    lassign [$gate getLocation] gx gy
    $driver setLocation [expr {$gx + [[$gate getMaster] getWidth]}] $gy
    $driver setPlacementStatus PLACED
    incr drivers
}
puts "report: $drivers clock gates given a driver beside them"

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

# Split leaves whose registers spread too far
set clock_leaf_spread 120.0
set fanout_limit 8
proc spread_um {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}
proc centre {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
set leaves_split 0
set leaf_buffers 0
set leaves_kept 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$input getNet] eq "NULL"} {
        continue
    }
    # A leaf drives registers and macros only
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
            set leaf 0
            break
        }
        lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] < 2} {
        continue
    }
    set insts {}
    foreach iterm $sinks {
        lappend insts [$iterm getInst]
    }
    if {[spread_um $insts] <= $clock_leaf_spread} {
        continue
    }
    # Agglomerate: join the two groups whose union spreads least, while it stays within the limit
    set groups {}
    foreach iterm $sinks {
        lappend groups [list $iterm]
    }
    while {[llength $groups] > 1} {
        set best ""
        set best_spread 1e30
        for {set i 0} {$i < [llength $groups]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
                set union [concat [lindex $groups $i] [lindex $groups $j]]
                set union_insts {}
                foreach iterm $union {
                    lappend union_insts [$iterm getInst]
                }
                set s [spread_um $union_insts]
                if {$s < $best_spread} {
                    set best_spread $s
                    set best [list $i $j]
                }
            }
        }
        if {$best_spread > $clock_leaf_spread} {
            break
        }
        lassign $best i j
        set union [concat [lindex $groups $i] [lindex $groups $j]]
        set groups [lreplace [lreplace $groups $j $j] $i $i]
        lappend groups $union
    }
    # The input net must keep within the fanout limit
    set upstream [$input getNet]
    set upstream_loads [expr {[$upstream getITermCount] - 1}]
    if {$upstream_loads + [llength $groups] - 1 > $fanout_limit} {
        puts "report: leaf [$net getName] spreads [format %.0f [spread_um $insts]] um, kept: its input net has $upstream_loads loads"
        incr leaves_kept
        continue
    }
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    # The leaf buffer keeps the largest group, at its centre
    set first_insts {}
    foreach iterm [lindex $groups 0] {
        lappend first_insts [$iterm getInst]
    }
    lassign [centre $first_insts] cx cy
    $inst setLocation $cx $cy
    set k 0
    foreach group [lrange $groups 1 end] {
        set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_leaf$k]
        set twin_net [odb::dbNet_create $block [$net getName]_leaf$k]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $upstream
        [$twin findITerm X] connect $twin_net
        set group_insts {}
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $twin_net
            lappend group_insts [$iterm getInst]
        }
        lassign [centre $group_insts] cx cy
        $twin setLocation $cx $cy
        $twin setPlacementStatus PLACED
        incr k
        incr leaf_buffers
    }
    incr leaves_split
}
puts "report: $leaves_split leaves split by distance with $leaf_buffers buffers added, $leaves_kept kept at the fanout limit"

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

# Move the delay buffers that delay only clock gates below the gates, and remove those that drive nothing
# (clock_delay.tcl gives the reasons). From run 17's tree, on placement estimates and without parasitics,
# idle power went from 25.5% to 18.2% of busy power, and the register clock pins' arrivals moved by -0.033
# to +0.025 ns at slow (trial in a scratch folder, runs/floorplan.rst).
source flow/barreleye_rc/clock_delay.tcl
set delay_min_enable_slack 1.0
remove_idle_delay_buffers
move_delay_groups_below_gates $delay_min_enable_slack $fanout_limit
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
