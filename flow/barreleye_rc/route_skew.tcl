# barreleye_rc clock skew trim on the routed database
# SKEW_SOURCE names the routed database, whose SPEF an extraction stage wrote beside it; SKEW_STAGE names
# the database saved.
#
# The tree builder balances the branches of the tree on placement estimates, and routing then moves them
# apart. On run 19's second repair round (5_5_fix, sign-off's slow capacitance) core skew over the flops
# was 0.780 ns against run 18's 0.734 ns on the same tree. The whole gated tree had come 0.19 ns later than
# in run 18, the register tree (clk_regs, the 219 flops that no clock gate drives) only 0.07 ns: the two
# part at the clk port, whose net runs about 1,100 um unbuffered from the pin at the north edge to the root
# buffer clkbuf_0_clk at the centre, and that net was routed to 0.29 pF of wire in run 19 against 0.21 pF in
# run 18, so the root buffer's input slew went from 0.44 to 0.65 ns (scratch probe, runs/floorplan.rst,
# run 19). The earliest flops were then the register tree's (2.918 ns) and the output gate's of the result
# FIFO (3.057 ns), the latest 3.697 ns.
#
# The stage measures every flop's clock arrival of clk on the extraction, groups the flops by the clock gate
# above them (the register tree is the group of flops under no gate), and delays the flops that arrive
# more than skew_target before the latest flop of the design. The delay is a chain of buffers (the tree
# builder's own delay buffer, delay_cell, where the chain drives a branch), after a tree cell whose branch
# drives the group's flops and no other clock gate or flop, planned from the deepest tree cell common to the
# group down: a branch takes as many cells as bring its earliest flop into the window, as long as its latest
# flop stays at or before the design's latest and no flop below it loses launch slack below the smaller of
# launch_keep and what it has (delaying a register delays the paths it starts: the reset synchronizer's
# recovery paths have 0.05 ns at slow); what a branch cannot take is planned again at the cells below it,
# and early flops on its own net get a chain of their own hung from it. The result is timed on the
# extraction, the new short nets alone estimated, and a chain that overshoots loses cells. Below a clock
# gate a chain stops with the gate's clock, so it costs idle power only on the register tree. The new
# cells are legalized alone and their nets routed again as in a repair round (route_fix.tcl, reroute.tcl);
# the third repair round and the hold stage after it repair what the shifted clocks change.
#
# A root driver beside the pin was tried first, in the same stage, and left out: on run 19's 5_7_antenna it
# took both trunks 0.23 ns earlier alike in the extraction after routing (the root buffer's input slew from
# 0.65 to 0.32 ns), so it left the skew as it was, while the session's estimate of its 1,100 um net had
# promised -0.58 ns and misled the plan; every long net of this stage therefore keeps its extraction.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/parasitics.tcl
# The routed stages run 14 threads; a trial beside another run may give SKEW_THREADS
set_thread_count [expr {[info exists ::env(SKEW_THREADS)] ? $::env(SKEW_THREADS) : 14}]

foreach {variable name} {skew_source SKEW_SOURCE skew_stage SKEW_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
set reports $build_dir/reports/$skew_stage
file mkdir $reports
set skew_limit 0.6
set skew_target 0.55
# A chain's cell that drives a branch is the tree builder's own buffer; the cells before it, and a chain that
# drives a few flops, take a smaller one, since on the register tree every cell toggles in the idle window
set delay_cell sg13g2_buf_16
set small_delay_cell sg13g2_buf_4
set max_cells_per_group 4
set core_clock clk

# Open the routed design and read its parasitics at each corner's capacitance
set ::clock_tree_built 1
open_stage $build_dir/$skew_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set spef $build_dir/$skew_source.spef
read_corner_parasitics $spef
report_timing_summary $reports/timing_start.txt

# Driver of a net, or "" at a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_gate_p {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc flop_p {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_*dfr* $master] || [string match sg13g2_sdf* $master]}]
}

# Flops of the core clock with their clock paths
# path holds the driving cells from the root down to the flop's own leaf buffer.
set flops {}
foreach inst [$block getInsts] {
    if {![flop_p $inst]} {
        continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$core_clock ni $clocks} {
        continue
    }
    set path {}
    set group ""
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set path [linsert $path 0 $cell]
        if {$group eq "" && [clock_gate_p $cell]} {
            set group [$cell getName]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    if {$group eq ""} {
        set group "register tree"
    }
    dict set flops [$inst getName] [list $group $path]
}
puts "report: [dict size $flops] flops of $core_clock"

# Arrival of each flop's clock pin at the setup corner
proc arrivals {} {
    global flops
    set result {}
    dict for {name entry} $flops {
        dict set result $name [get_property [get_pins "$name/CLK"] arrival_max_rise]
    }
    return $result
}

proc group_range {arrival group} {
    global flops
    set low ""
    set high ""
    dict for {name entry} $flops {
        if {[lindex $entry 0] ne $group} {
            continue
        }
        set value [dict get $arrival $name]
        if {$low eq "" || $value < $low} {
            set low $value
        }
        if {$high eq "" || $value > $high} {
            set high $value
        }
    }
    return [list $low $high]
}

proc design_range {arrival} {
    set values [lsort -real [dict values $arrival]]
    return [list [lindex $values 0] [lindex $values end]]
}

# Deepest tree cell common to a group's clock paths
proc common_cell {group} {
    global flops
    set common ""
    dict for {name entry} $flops {
        if {[lindex $entry 0] ne $group} {
            continue
        }
        set path [lindex $entry 1]
        if {$common eq ""} {
            set common $path
            continue
        }
        set length 0
        while {$length < [llength $common] && $length < [llength $path] &&
               [lindex $common $length] eq [lindex $path $length]} {
            incr length
        }
        set common [lrange $common 0 [expr {$length - 1}]]
    }
    return [lindex $common end]
}

proc output_pin {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    return ""
}

proc tree_cell_p {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![clock_gate_p $inst] && ![flop_p $inst] &&
                  [$inst findITerm A] ne "NULL" && [output_pin $inst] ne ""}]
}

# A tree cell's direct clock loads: tree cells below it, and the flops, gates and macros on its net
proc direct_loads {cell} {
    set net [[$cell findITerm [output_pin $cell]] getNet]
    set children {}
    set sinks {}
    if {$net eq "NULL"} {
        return [list {} {}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[tree_cell_p $load]} {
            lappend children $load
        } else {
            lappend sinks $load
        }
    }
    return [list $children $sinks]
}

# Every clock pin's cell below a tree cell
proc sinks_below {cell} {
    set found {}
    set queue [list $cell]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        lassign [direct_loads $node] children sinks
        set found [concat $found $sinks]
        set queue [concat $queue $children]
    }
    return $found
}

# Worst setup slack of the paths a flop launches, recovery included (through its outputs)
proc launch_slack {name} {
    set worst ""
    foreach pin [get_pins -quiet "$name/*" -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Nets of the trim
# trim_nets are routed again: the new nets, and the tree nets whose pins changed. Only the new nets, all
# short (a chain's cells stand beside the tree cell or the flops they drive), are estimated from the
# placement. A branch that a chain takes over keeps its extraction, with the chain's last cell, beside the
# tree cell, named as its driver (spef_rename.py); a tree net that gave flops to a chain keeps its
# extraction as it was.
set trim_nets [dict create]
set estimated_nets [dict create]
proc time_again {} {
    global estimated_nets reports spef chains
    set channel [open $reports/estimated_nets.txt w]
    foreach name [dict keys $estimated_nets] {
        puts $channel $name
    }
    close $channel
    set renames {}
    dict for {id chain} $chains {
        lassign $chain node cells out flop_names
        if {![llength $flop_names] && [llength $cells]} {
            lappend renames "[$out getName] [$node getName]:[output_pin $node] [[lindex $cells end] getName]:X"
        }
    }
    set source $spef
    if {[llength $renames]} {
        set channel [open $reports/renames.txt w]
        puts $channel [join $renames "\n"]
        close $channel
        set source $reports/renamed.spef
        exec python3 flow/barreleye_rc/spef_rename.py --spef $spef --renames $reports/renames.txt \
            --out $source >@ stdout 2>@ stderr
    }
    # The new nets are not in the extraction, so they keep the estimate (spef_filter.py refuses a list of
    # which it finds no net)
    estimate_parasitics -placement
    read_corner_parasitics $source
    if {[llength $renames]} {
        file delete $source
    }
}

# Chains of delay cells, by number: the tree cell they hang from, their cells from first to last, the net
# they drive, and the flops moved onto that net (none when the chain drives the tree cell's whole branch)
set chains [dict create]
set serial 0
proc new_delay_cell {x y} {
    global block small_delay_cell serial
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $small_delay_cell] skewdly_$serial]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr serial
    return $cell
}

# k cells right after a tree cell, driving its whole branch
set branch_nets [dict create]
proc add_branch_chain {id node count} {
    global block trim_nets estimated_nets chains branch_nets
    set out [$node findITerm [output_pin $node]]
    set branch [$out getNet]
    dict set trim_nets [$branch getName] 1
    lassign [$node getLocation] x y
    set cells {}
    set driver_iterm $out
    for {set k 0} {$k < $count} {incr k} {
        $driver_iterm disconnect
        set input [odb::dbNet_create $block skewdly_net_${id}_$k]
        $input setSigType CLOCK
        $driver_iterm connect $input
        set cell [new_delay_cell $x $y]
        [$cell findITerm A] connect $input
        [$cell findITerm X] connect $branch
        dict set trim_nets [$input getName] 1
        dict set estimated_nets [$input getName] 1
        lappend cells $cell
        set driver_iterm [$cell findITerm X]
    }
    [lindex $cells end] swapMaster [[ord::get_db] findMaster $::delay_cell]
    dict set chains $id [list $node $cells $branch {}]
    dict set branch_nets [$node getName] $branch
}

# k cells hung from a tree cell's net, driving some of the flops on that net, placed at their centre
proc add_split_chain {id node flop_names count} {
    global block trim_nets estimated_nets chains branch_nets
    # Below a chain of the tree cell's own, when it has one
    if {[dict exists $branch_nets [$node getName]]} {
        set branch [dict get $branch_nets [$node getName]]
    } else {
        set branch [[$node findITerm [output_pin $node]] getNet]
    }
    dict set trim_nets [$branch getName] 1
    set sx 0
    set sy 0
    foreach name $flop_names {
        lassign [[$block findInst $name] getLocation] fx fy
        incr sx $fx
        incr sy $fy
    }
    set x [expr {$sx / [llength $flop_names]}]
    set y [expr {$sy / [llength $flop_names]}]
    set cells {}
    set input $branch
    for {set k 0} {$k < $count} {incr k} {
        set cell [new_delay_cell $x $y]
        [$cell findITerm A] connect $input
        set input [odb::dbNet_create $block skewdly_net_${id}_$k]
        $input setSigType CLOCK
        [$cell findITerm X] connect $input
        dict set trim_nets [$input getName] 1
        dict set estimated_nets [$input getName] 1
        lappend cells $cell
    }
    foreach name $flop_names {
        set iterm [[$block findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $input
    }
    dict set chains $id [list $node $cells $input $flop_names]
}

# Take a chain's last cell out again; a chain left without cells gives its flops back to the branch
proc remove_delay_cell {id} {
    global block trim_nets estimated_nets chains
    lassign [dict get $chains $id] node cells out flop_names
    set cell [lindex $cells end]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    [$cell findITerm X] disconnect
    [$cell findITerm A] disconnect
    odb::dbInst_destroy $cell
    set cells [lrange $cells 0 end-1]
    if {![llength $flop_names]} {
        # The driver of the cell's input takes the branch again
        set driver [net_driver $input]
        $driver disconnect
        $driver connect $output
        if {[llength $cells]} {
            [lindex $cells end] swapMaster [[ord::get_db] findMaster $::delay_cell]
        }
        dict unset trim_nets [$input getName]
        dict unset estimated_nets [$input getName]
        odb::dbNet_destroy $input
    } elseif {[llength $cells]} {
        # The previous cell drives the moved flops
        set previous [lindex $cells end]
        [$previous findITerm X] disconnect
        [$previous findITerm X] connect $output
        dict unset trim_nets [$input getName]
        dict unset estimated_nets [$input getName]
        odb::dbNet_destroy $input
    } else {
        # The flops go back to the tree cell's net
        foreach name $flop_names {
            set iterm [[$block findInst $name] findITerm CLK]
            $iterm disconnect
            $iterm connect $input
        }
        dict unset trim_nets [$output getName]
        dict unset estimated_nets [$output getName]
        odb::dbNet_destroy $output
    }
    dict set chains $id [list $node $cells $output $flop_names]
    return [llength $cells]
}

# Flops below a chain
proc chain_flops {id} {
    global chains flops
    lassign [dict get $chains $id] node cells out flop_names
    if {[llength $flop_names]} {
        return $flop_names
    }
    set found {}
    foreach sink [sinks_below $node] {
        if {[dict exists $flops [$sink getName]]} {
            lappend found [$sink getName]
        }
    }
    return $found
}

# Measure the design
set arrival [arrivals]
lassign [design_range $arrival] first last
puts [format "report: flops' clock arrival at slow %.3f to %.3f ns, skew %.3f ns" $first $last \
    [expr {$last - $first}]]
set window [expr {$last - $skew_target}]
set launch [dict create]
dict for {name entry} $flops {
    dict set launch $name [launch_slack $name]
}

# Plan each early group's delay from its common tree cell down
# A tree cell takes k delay cells after it when its branch drives only flops of the group (and macros), k
# cells of delay_estimate each bring its earliest flop into the window or as near as they may, its latest
# flop stays at or before the design's latest, and every flop below it keeps a launch slack of at least the
# smaller of launch_keep and what it has. A branch that cannot take one cell is planned again at the tree
# cells below it, and the early flops on its own net that can take a cell get a chain of their own, hung
# from its net.
set delay_estimate 0.11
set launch_keep 0.05
proc flop_limits {names {offset 0.0}} {
    global arrival launch launch_keep
    set low ""
    set high ""
    set allowed ""
    foreach name $names {
        set value [expr {[dict get $arrival $name] + $offset}]
        if {$low eq "" || $value < $low} {
            set low $value
        }
        if {$high eq "" || $value > $high} {
            set high $value
        }
        set slack [dict get $launch $name]
        if {$slack ne ""} {
            set room [expr {max(0.0, $slack - min($slack, $launch_keep) - $offset)}]
            if {$allowed eq "" || $room < $allowed} {
                set allowed $room
            }
        }
    }
    return [list $low $high $allowed]
}

proc cells_for {low high allowed} {
    global window last delay_estimate max_cells_per_group
    set limit [expr {$last - $high}]
    if {$allowed ne "" && $allowed < $limit} {
        set limit $allowed
    }
    return [expr {min(int(ceil(($window - $low) / $delay_estimate)), int(floor($limit / $delay_estimate)),
                      $max_cells_per_group)}]
}

proc plan_node {node group {offset 0.0}} {
    global flops arrival launch window plan delay_estimate
    set names {}
    set foreign 0
    set macros 0
    foreach sink [sinks_below $node] {
        set name [$sink getName]
        if {[[$sink getMaster] isBlock]} {
            incr macros
        } elseif {![dict exists $flops $name] || [lindex [dict get $flops $name] 0] ne $group} {
            incr foreign
        } else {
            lappend names $name
        }
    }
    if {![llength $names]} {
        return
    }
    lassign [flop_limits $names $offset] low high allowed
    if {$low >= $window} {
        return
    }
    if {!$foreign} {
        set count [cells_for $low $high $allowed]
        if {$count >= 1} {
            lappend plan [list branch $node $group $count {} $low $high $macros]
            # Flops still early after these cells are planned again below, with the delay added so far
            set offset [expr {$offset + $count * $delay_estimate}]
            if {$low + $count * $delay_estimate >= $window} {
                return
            }
        }
    }
    lassign [direct_loads $node] children sinks
    set early {}
    foreach sink $sinks {
        set name [$sink getName]
        if {[dict exists $flops $name] && [lindex [dict get $flops $name] 0] eq $group &&
            [dict get $arrival $name] + $offset < $window} {
            # Each flop alone must allow a cell
            lassign [flop_limits [list $name] $offset] one_low one_high one_allowed
            if {[cells_for $one_low $one_high $one_allowed] >= 1} {
                lappend early $name
            }
        }
    }
    if {[llength $early]} {
        lassign [flop_limits $early $offset] low high allowed
        set count [cells_for $low $high $allowed]
        if {$count >= 1} {
            lappend plan [list split $node $group $count $early $low $high 0]
        }
    }
    foreach child $children {
        plan_node $child $group $offset
    }
}

set groups [lsort -unique [lmap entry [dict values $flops] {lindex $entry 0}]]
set plan {}
foreach group $groups {
    lassign [group_range $arrival $group] low high
    if {$low >= $window} {
        continue
    }
    set top [common_cell $group]
    if {$top eq "" || ![tree_cell_p $top]} {
        puts "report: $group: no common tree cell, left"
        continue
    }
    plan_node $top $group
}
set id 0
foreach entry $plan {
    lassign $entry kind node group count names low high macros
    if {$kind eq "branch"} {
        add_branch_chain $id $node $count
    } else {
        add_split_chain $id $node $names $count
    }
    incr id
}
puts "report: [llength $plan] chains planned for [llength [lsort -unique [lmap e $plan {lindex $e 2}]]] groups"

# Time the result and take out cells that overshoot
# A chain loses its last cell while a flop below it arrives after the design's latest flop did, or launches
# with less slack than the plan allowed.
set removed 0
for {set round 0} {$round < 4} {incr round} {
    time_again
    set arrival [arrivals]
    set removed 0
    dict for {id chain} $chains {
        if {![llength [lindex $chain 1]]} {
            continue
        }
        set bad 0
        foreach name [chain_flops $id] {
            set before [dict get $launch $name]
            set now [launch_slack $name]
            if {[dict get $arrival $name] > $last + 0.005 ||
                ($before ne "" && $now ne "" && $now < min($before, $launch_keep) - 0.005)} {
                set bad 1
                break
            }
        }
        if {$bad} {
            remove_delay_cell $id
            incr removed
        }
    }
    puts "report: timing round $round: $removed delay cells taken out again"
    if {!$removed} {
        break
    }
}
if {$removed} {
    time_again
    set arrival [arrivals]
}

# Report
set added 0
set file [open $reports/trim.txt w]
puts $file [format "flops' arrival %.3f to %.3f ns at slow, window from %.3f ns" $first $last $window]
set id 0
foreach entry $plan {
    lassign $entry kind node group count names low high macros
    set cells [llength [lindex [dict get $chains $id] 1]]
    incr added $cells
    lassign [flop_limits [chain_flops $id]] new_low new_high allowed
    puts $file [format "%s: %d of %d planned delay cells %s %s, flops %.3f to %.3f ns, now %.3f to %.3f ns%s" \
        $group $cells $count [expr {$kind eq "branch" ? "after" : "for [llength $names] flops on the net of"}] \
        [$node getName] $low $high $new_low $new_high \
        [expr {$macros ? ", $macros macro clock pins below" : ""}]]
    incr id
}
lassign [design_range $arrival] new_first new_last
puts $file [format "after the trim: %.3f to %.3f ns at slow, skew %.3f ns, the new cells' nets on estimates" \
    $new_first $new_last [expr {$new_last - $new_first}]]
close $file
set channel [open $reports/trim.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    puts "report: $line"
}
close $channel
puts "report: $added delay cells added"
report_timing_summary $reports/timing_trim.txt

# Legalize the new cells only, then route their nets again
set touched {}
foreach name [dict keys $trim_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}
if {$added} {
    # Fillers go first: a locked filler stays
    remove_fillers
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![string match skewdly_* [$inst getName]] &&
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
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 8 -verbose 1
} else {
    set file [open $reports/drc.rpt w]
    close $file
}
puts "report: [llength $touched] nets routed again"

# Antennas are counted; the antenna stage after the hold stage repairs them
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
save_stage $skew_stage
