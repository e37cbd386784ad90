# barreleye_rc protection-reserve ECO

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
set_thread_count $threads
set base_dir build/$design
set eco_start [clock seconds]

# Report a step with the minutes since the start
proc eco_step {message} {
    puts [format "eco: %s (%.1f min)" $message [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

# Set the layers of the global router as its own stage does
proc global_layers {} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0
    foreach {layer adjustment} $::grt_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Set the layers of the detailed router
# TopMetal1 is in the global router's range only to keep Metal5's capacity, and no signal may use it.
proc detailed_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Legalize the new cells and fill the rows again
# Every other cell is locked, so that legalization moves only the new ones, and placed again afterwards.
proc place_new {new_insts} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# Route the given nets again
# Their old wires go before and after a whole global route, which gives every net new guides, and the
# detailed router keeps every other wire. Incremental global routing of the changed nets alone stalled the
# detailed router at the north-west corner of lane 3's SRAM, where the channel's upright nets pass the
# macro's edge: on run 14's base the ECO stopped at 424 violations after 8 iterations, 369 of them in that
# corner, and the first round of the base's own repair on the routed database stalled there too, at 206
# (runs/floorplan.rst, run 15). The whole global route of the base's rerouting stage had taken 4,293
# violations to none.
proc route_nets {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_layers
    global_route -allow_congestion
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    eco_step "[llength $nets] nets routed globally"
    # The detailed router until no violation is left or after 12 iterations. A trial of this routing on run
    # 14's base, on 8 threads beside another stage, went 4,628, 1,371, 1,222, 207, 71, 65, 65 and 40 in its
    # first 8 iterations and was stopped by its time limit in the ninth.
    set arguments [list -droute_end_iter 12]
    if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
        set arguments [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
    }
    detailed_layers
    detailed_route -output_drc $::build_dir/reports/route_drc.rpt -verbose 1 {*}$arguments
    eco_step "detailed routing done"
}

# Open the routed base
set ::clock_tree_built 1
open_stage $base_dir/6_final.odb free
set block [ord::get_db_block]
set base_names [dict create]
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
}
eco_step "opened $base_dir/6_final.odb"

# Work out the patch
# The patch compares the base with the revised netlist by register names, builds only the changed logic,
# and picks clock leaves and scan chain places for the new flops.
write_connectivity $build_dir/eco_base.txt
exec python3 flow/barreleye_rc/eco_patch.py \
    --base $build_dir/eco_base.txt \
    --revised $build_dir/eco_revised.txt \
    --liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --dont-use $dont_use_cells \
    --chains $base_dir/scan_chains.txt \
    --chains-out $build_dir/scan_chains.txt \
    --work $build_dir/eco \
    --out $build_dir/eco/patch.txt >@ stdout 2>@ stderr
eco_step "patch written"

# Take the fill out for the new cells
remove_fillers

# Apply the patch
# Records are split on single spaces, since the database escapes brackets in names with backslashes that a
# Tcl list would read.
set channel [open $build_dir/eco/patch.txt]
set records [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set touched {}
set new_nets [dict create]
foreach record $records {
    set fields [split $record " "]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
            dict set new_nets [lindex $fields 1] 1
        }
        cell {
            lassign $fields kind name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient R0
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        connect {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: cannot connect $name/$pin to $net_name"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched $net
        }
        port {
            lassign $fields kind name net_name
            set bterm [$block findBTerm $name]
            lappend touched [$bterm getNet]
            $bterm disconnect
            $bterm connect [$block findNet $net_name]
            lappend touched [$block findNet $net_name]
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend touched $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
global_connect

# Drop nets that the patch left without pins
set kept {}
foreach net [lsort -unique $touched] {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set touched $kept
eco_step "patch applied"

# Repair slew, capacitance and fanout on the new nets and on the base nets that gained loads
# The other base nets are marked dont-touch for the repair, so that buffers go only on nets of the patch.
# Base cells stay free, since a new net that loads one (a scan input) could not be buffered otherwise.
# On run 12 the base net of the protection flag (the header echo register) was held too, and with its
# new loads in all eight lanes it had a slew of 6.6 ns and missed setup by 5.9 ns at slow.
set patched [dict create]
foreach net $touched {
    dict set patched [$net getName] 1
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![dict exists $patched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set base_masters [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} {
        dict set base_masters [$inst getName] [$inst getMaster]
    }
}
estimate_parasitics -placement
repair_design
foreach object $held {
    $object setDoNotTouch 0
}

# Undo the resizing of base cells
# A base cell keeps its place, and a larger master overlaps its neighbours (DPL-0033 on run 14, where
# repair_design sized up two base gates). Their nets keep the buffers that repair inserted.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_masters $name] && [dict get $base_masters $name] ne [$inst getMaster]} {
        puts "eco: [$inst getName] kept at [[dict get $base_masters $name] getName], not [[$inst getMaster] getName]"
        $inst swapMaster [dict get $base_masters $name]
    }
}

# Place the new cells
set new_insts [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        dict set new_insts [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
}
set touched [lsort -unique $touched]
place_new $new_insts
eco_step "[dict size $new_insts] new cells placed, [llength $touched] nets touched"

# Route the touched nets
# Base nets that lost or gained a pin are among them.
route_nets $touched

# Repair antennas on the touched nets
# A diode goes beside the load farthest from the driver of each touched net that breaks a rule, and those
# nets are routed again, for up to ECO_ANTENNA_ROUNDS rounds (default 2). Diodes on base nets that break a
# rule would add hundreds of cells, so those are left as in the base.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_rounds 2
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
    set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
for {set round 1} {1} {incr round} {
    set violating {}
    foreach net $touched {
        if {[check_antennas -net [$net getName]]} {
            lappend violating $net
        }
    }
    puts "report: antenna round $round, [llength $violating] of [llength $touched] touched nets break a rule"
    if {![llength $violating] || $round > $antenna_rounds} {
        break
    }
    remove_fillers
    foreach net $violating {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads [$iterm getInst]
            }
        }
        lassign [$driver getLocation] driver_x driver_y
        set farthest ""
        set distance -1
        foreach load $loads {
            lassign [$load getLocation] x y
            set away [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$away > $distance} {
                set farthest $load
                set distance $away
            }
        }
        set name "eco_diode_[dict size $new_insts]"
        set inst [odb::dbInst_create $block $diode $name]
        $inst setOrient R0
        $inst setLocation {*}[$farthest getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        dict set new_insts $name $inst
    }
    global_connect
    place_new $new_insts
    route_nets $violating
}
check_antennas -report_file $build_dir/reports/route_antennas.txt

# Save the routed ECO database
global_connect
save_stage 5_route
eco_step "saved $build_dir/5_route.odb"
