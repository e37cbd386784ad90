# barreleye_rc clock tree: the tree builder's delay buffers moved below the clock gates
#
# The tree builder balances the clock gates against the registers with chains of delay buffers
# (delaybuf_*, every one an sg13g2_buf_16) on the ungated tree above the gates, so they toggle in the idle
# window too: on run 17's revision 224 of them took 5.90 of the 12.65 mW of idle standard-cell power
# (scripts/power/power_breakdown.tcl). A chain that delays only clock gates delays their loads just as
# well below the gate, where it stops with the gate's clock. Two steps, after the SRAM clock pins have
# moved up the tree:
# 1. Delay buffers that drive nothing are removed. The SRAM clock pins leave the ends of some chains when
#    they move up the tree (clock.tcl), and those chains then toggle for no load.
# 2. Each group of delay buffers whose other loads are all clock gates is taken out. Each gate moves to the
#    net above the group, and a copy of its own path through the group (the same masters, in the same
#    order) goes below the gate, between the driver beside the gate (clock.tcl) and the branch. A gate
#    stays where it is when its enable would keep less than delay_min_enable_slack of setup slack once its
#    clock arrives earlier by the path's delay (the kept same-cycle gates, R14), or when the net above
#    the group would pass the fanout limit.
# Sourced by clock.tcl, which legalizes the new buffers with the rest.

# Delay buffers and their groups
proc delay_buffer_p {inst} {
    return [string match delaybuf_* [$inst getName]]
}

proc delay_output_loads {inst} {
    set loads {}
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Remove delay buffers that drive nothing, from the ends of chains up
proc remove_idle_delay_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![delay_buffer_p $inst] || [llength [delay_output_loads $inst]]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [$net getITermCount] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    puts "report: $removed delay buffers without loads removed"
    return $removed
}

# Move gate-only delay groups below their gates
proc move_delay_groups_below_gates {min_enable_slack fanout_limit} {
    set block [ord::get_db_block]
    set groups 0
    set moved_gates 0
    set kept_gates 0
    set added 0
    set removed 0
    set serial 0
    # Heads: delay buffers whose input no delay buffer drives
    set heads {}
    foreach inst [$block getInsts] {
        if {![delay_buffer_p $inst]} {
            continue
        }
        set head 1
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [delay_buffer_p [$iterm getInst]]} {
                set head 0
            }
        }
        if {$head} {
            lappend heads $inst
        }
    }
    foreach head $heads {
        # Walk the group; every other load must be a clock gate's clock pin
        set members {}
        set gate_paths {}
        set only_gates 1
        set queue [list [list $head [list $head]]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item cur path
            lappend members $cur
            foreach iterm [delay_output_loads $cur] {
                set load [$iterm getInst]
                if {[delay_buffer_p $load]} {
                    lappend queue [list $load [concat $path [list $load]]]
                } elseif {[string match sg13g2_*lgcp* [[$load getMaster] getName]] &&
                          [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gate_paths [list $load $path]
                } else {
                    set only_gates 0
                }
            }
        }
        if {!$only_gates || ![llength $gate_paths]} {
            continue
        }
        set above [[$head findITerm A] getNet]
        set above_loads [expr {[$above getITermCount] - 1}]
        if {$above_loads - 1 + [llength $gate_paths] > $fanout_limit} {
            puts "report: delay group of [$head getName] kept: the net above it would pass the fanout limit"
            incr kept_gates [llength $gate_paths]
            continue
        }
        # Each gate's enable must keep its margin once its clock comes earlier by its path's delay
        set keep 0
        foreach entry $gate_paths {
            lassign $entry gate path
            set last [lindex $path end]
            set delay [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise] -
                             [get_property [get_pins [$head getName]/A] arrival_max_rise]}]
            set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
            if {![string is double -strict $slack] || $slack - $delay < $min_enable_slack} {
                puts [format "report: delay group of %s kept: the enable of %s would keep %s ns" [$head getName] \
                    [$gate getName] [expr {[string is double -strict $slack] ? [format %.3f [expr {$slack - $delay}]] : $slack}]]
                set keep 1
                break
            }
        }
        if {$keep} {
            incr kept_gates [llength $gate_paths]
            continue
        }
        # Rebuild each gate's path below it, after the driver beside the gate
        foreach entry $gate_paths {
            lassign $entry gate path
            set gate_out [[$gate findITerm GCLK] getNet]
            set driver ""
            foreach iterm [$gate_out getITerms] {
                if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [$gate_out getITermCount] != 2} {
                error "clock_delay: gate [$gate getName] has no single driver beside it"
            }
            set branch [[$driver findITerm X] getNet]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $above
            lassign [$driver getLocation] x y
            set input [odb::dbNet_create $block clkdly_net_$serial]
            $input setSigType CLOCK
            # The driver now feeds the first copy; the last copy feeds the branch
            set branch_loads {}
            foreach iterm [$branch getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend branch_loads $iterm
                }
            }
            [$driver findITerm X] disconnect
            [$driver findITerm X] connect $input
            set k 0
            foreach stage $path {
                set copy [odb::dbInst_create $block [$stage getMaster] clkdly_${serial}_$k]
                [$copy findITerm A] connect $input
                if {$k == [llength $path] - 1} {
                    [$copy findITerm X] connect $branch
                } else {
                    set input [odb::dbNet_create $block clkdly_net_${serial}_$k]
                    $input setSigType CLOCK
                    [$copy findITerm X] connect $input
                }
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                incr k
                incr added
            }
            incr serial
            incr moved_gates
        }
        # The group now drives nothing
        set nets {}
        foreach inst $members {
            lappend nets [[$inst findITerm X] getNet]
        }
        foreach inst $members {
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach net $nets {
            if {$net ne "NULL" && [$net getITermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr groups
    }
    puts "report: $groups delay groups moved below $moved_gates clock gates: $removed delay buffers removed, $added added below the gates, $kept_gates gates kept"
}
