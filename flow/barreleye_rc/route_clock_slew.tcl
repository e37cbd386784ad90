# barreleye_rc clock-pin slew on the routed database: a leaf buffer beside registers that a far leaf drives
# SLEW_SOURCE names the routed database, whose SPEF an extraction stage wrote beside it; SLEW_STAGE names
# the database saved.
#
# The tree builder placed the leaf buffers of two egress walkers' gated branches (clknet_5_2*_0_clkdrv_net_83
# and clknet_5_22__leaf_clkdrv_net_86, sg13g2_buf_16) 400 to 800 um from the tag registers they clock
# (u_map_manager.g_egress[1] and [2].tag_*_switch_q), and sign-off finds those 19 clock pins at 246 ps at
# typical against 150 ps in every run since run 14 (runs/floorplan.rst). Moving or copying the leaf buffers
# after the tree did not serve (run 14). On the routed database the far registers get a buffer of their own
# at their centre, driven by their old leaf net: the long wire then drives one input, and the new buffer
# drives the registers over a few microns. On run 19's final layout (a trial with this script in a scratch
# folder, 6 threads) 4 nets and their 19 registers took 4 sg13g2_buf_8; sign-off's clocks check then found
# every clock pin within its limit (worst 133 ps at typical), setup and hold as before (-0.317 ns at slow,
# +0.042 ns), core skew 0.800 and 0.660 ns at slow and typical as before, and one net over an antenna rule
# as before. The new cells are legalized alone and their nets, with those of the registers moved, routed
# again as in the hold stage (route_hold.tcl).

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/parasitics.tcl
set_thread_count 14

foreach {variable name} {slew_source SLEW_SOURCE slew_stage SLEW_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
set reports $build_dir/reports/$slew_stage
file mkdir $reports

# Open the routed design and read its parasitics at each corner's capacitance
set ::clock_tree_built 1
open_stage $build_dir/$slew_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set spef $build_dir/$slew_source.spef
read_corner_parasitics $spef
report_timing_summary $reports/timing_start.txt

# Record each cell's master and the net on each of its pins before any change
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}

# Cells that differ from the source: new, resized, or with a pin on another net
proc changed_cells {} {
    global block before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
            [lindex [dict get $before $name] 1] ne [pin_nets $inst]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Nets of the changed cells, old and new
proc changed_nets {changed} {
    global block before
    set nets [dict create]
    foreach inst $changed {
        set name [$inst getName]
        set pins [pin_nets $inst]
        if {[dict exists $before $name]} {
            dict for {pin net} [lindex [dict get $before $name] 1] {
                if {$net ne ""} {
                    dict set nets $net 1
                }
            }
        }
        dict for {pin net} $pins {
            if {$net ne ""} {
                dict set nets $net 1
            }
        }
    }
    set found {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend found $net
        }
    }
    return $found
}

# Estimate every net, then read the extraction again for every net but those of the changed cells
proc read_extraction_again {file} {
    global spef
    set channel [open $file w]
    foreach net [changed_nets [changed_cells]] {
        puts $channel [$net getName]
    }
    close $channel
    estimate_parasitics -placement
    read_corner_parasitics $spef $file
}

# Clock pins over the slew threshold, by the net that drives them
# threshold is at the slow corner, whose slew the session reads; 0.17 ns there is about 0.14 ns at typical,
# under sign-off's 150 ps. Each net's flops over it move to a leaf_cell of their own at their centre, which
# the net now drives alone.
set threshold 0.17
set leaf_cell sg13g2_buf_8
set by_net [dict create]
foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![string match sg13g2_*dfr* $m] && ![string match sg13g2_sdf* $m]} {
        continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $threshold} {
        dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
puts "report: [dict size $by_net] clock nets with flops over $threshold ns of clock slew"
set serial 0
remove_fillers
dict for {name insts} $by_net {
    set net [$block findNet $name]
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
    }
    set x [expr {$sx / [llength $insts]}]
    set y [expr {$sy / [llength $insts]}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] clkslew_$serial]
    set out [odb::dbNet_create $block clkslew_net_$serial]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    foreach inst $insts {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $out
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "report: %s: %d flops moved to clkslew_%d (%s) at %d,%d um" $name [llength $insts] $serial \
        $leaf_cell [expr {$x / 1000}] [expr {$y / 1000}]]
    incr serial
}
read_extraction_again $reports/estimated_nets.txt
foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![string match sg13g2_*dfr* $m] && ![string match sg13g2_sdf* $m]} {
        continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $threshold} {
        puts "report: still over: [$inst getName] $slew"
    }
}
report_timing_summary $reports/timing_slew.txt

# Legalize the changed cells only, then route their nets again
set changed [changed_cells]
set touched [changed_nets $changed]
set file [open $reports/changed_cells.txt w]
foreach inst $changed {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "report: [llength $changed] cells added, resized or reconnected, [llength $touched] nets to route again"
if {[llength $changed]} {
    set changed_names [dict create]
    foreach inst $changed {
        dict set changed_names [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![dict exists $changed_names [$inst getName]] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    reroute_globally $touched
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[llength $changed]} {
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 8 -verbose 1
} else {
    set file [open $reports/drc.rpt w]
    close $file
}

# Antennas are counted; the antenna stage after this one repairs them
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
puts "report: $antenna_nets nets over an antenna rule at the end of the stage"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [$net getITermCount] + [$net getBTermCount] >= 2} {
        puts "report: net [$net getName] has no wires"
        incr unrouted
    }
}
puts "report: $unrouted signal nets without wires at the end of the stage"
save_stage $slew_stage
