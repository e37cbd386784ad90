# barreleye_rc last hold repair on the routed database, checked on the extraction after each pass
# HOLD_SOURCE names the routed database, whose SPEF an extraction stage wrote beside it; HOLD_STAGE names
# the database saved.
#
# Each repair round ends with hold repair, and in run 18 and its trials the one hold miss the round had
# repaired came back after rerouting, at the same slack. The cause is in the round's own timing, not in the
# routing: on the third round's layout, u_intake.beat_data[19] to
# u_intake.g_slot[1].g_beat[9].group_held[15] read -0.061 ns at fast on the extraction, and after
# repair_timing -hold it read +0.07 ns with no buffer on it. Its net kept its pins, but its capacitance went
# from 0.06 to 0.12 pF: the repair had given the net placement estimates in place of its extracted
# parasitics, so the miss was hidden rather than mended (trial in a scratch folder, runs/floorplan.rst,
# run 19). This stage repairs hold alone and, after each pass, reads the extraction again for every net but
# those of the cells that the pass added or resized, then times again; it stops once the extracted view is
# met or after hold_passes passes. The new cells are legalized alone and their nets routed again as in a
# repair round (route_fix.tcl, reroute.tcl).

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/parasitics.tcl
set_thread_count 14

foreach {variable name} {hold_source HOLD_SOURCE hold_stage HOLD_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
set reports $build_dir/reports/$hold_stage
file mkdir $reports
set hold_margin 0.05
set hold_passes 2

# Open the routed design and read its parasitics at each corner's capacitance
set ::clock_tree_built 1
open_stage $build_dir/$hold_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set spef $build_dir/$hold_source.spef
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

# Worst hold slack over the corners
proc worst_hold {} {
    set worst ""
    foreach {name cell_corner sram_corner} $::corners {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Repair hold, then time the result on the extraction
remove_fillers
set worst [worst_hold]
puts [format "report: hold %.3f ns on the extraction before repair" $worst]
set pass 0
while {$worst < 0 && $pass < $hold_passes} {
    incr pass
    repair_timing -hold -hold_margin $hold_margin
    # Every net but those of the changed cells gets its extracted parasitics back
    read_extraction_again $reports/estimated_nets_$pass.txt
    set worst [worst_hold]
    puts [format "report: pass %d: %d cells changed so far, hold %.3f ns with the extraction read again" \
        $pass [llength [changed_cells]] $worst]
}

# Endpoints that the passes leave: a delay cell right before the pin
# repair_timing -hold can leave endpoints that it no longer finds to be violating on its own estimates. Each
# endpoint still below zero on the extraction gets a delay cell before its pin, beside its register, the
# smallest of delay_cells that meets hold there and keeps the endpoint's setup slack at setup_keep or more;
# an endpoint that none serves is left and reported. On the third round's layout the two passes left two
# endpoints: the one of u_intake.beat_data[19] took sg13g2_dlygate4sd3_1 and the other
# sg13g2_dlygate4sd1_1. The stage then read -0.047 ns with the nets of its new cells on estimates, and the
# final extraction +0.050 ns at fast (trial, runs/floorplan.rst, run 19).
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_keep 0.1
set inserted 0
set left 0
if {$worst < 0} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach end [lsort -unique $ends] {
        # An output port's hold (run 20: frame_ack) is left to the repair passes and reported
        set pin [get_pins -quiet $end]
        if {$pin eq ""} {
            puts [format "report: %s left: a port, which takes no delay cell here" $end]
            incr left
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        set inst [$db_pin getInst]
        lassign [$inst getLocation] x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set name hold_end_$inserted
        # insert_buffer appends a number to the names it is given
        set made [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net]
        set buffer [sta::sta_to_db_inst $made]
        if {$buffer eq "NULL" || $buffer eq ""} {
            error "route_hold: insert_buffer made no cell before $end"
        }
        set met 0
        foreach cell $delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            read_extraction_again $reports/estimated_nets_end.txt
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold >= 0 && $setup >= $setup_keep} {
                set met 1
                puts [format "report: %s: %s (%s) before it, hold %.3f ns, setup %.3f ns" $end [$buffer getName] $cell \
                    $hold $setup]
                break
            }
        }
        if {$met} {
            incr inserted
        } else {
            # Take the delay cell out again: the pin goes back to the net that drives the cell
            set source [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm X] getNet]
            set iterm [$inst findITerm [[$db_pin getMTerm] getName]]
            $iterm disconnect
            $iterm connect $source
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            read_extraction_again $reports/estimated_nets_end.txt
            puts [format "report: %s left: no delay cell meets hold with %.2f ns of setup kept" $end $setup_keep]
            incr left
        }
    }
    set worst [worst_hold]
}
report_timing_summary $reports/timing_hold.txt
puts [format "report: %d delay cells before endpoints, %d endpoints left, hold %.3f ns on the extraction" \
    $inserted $left $worst]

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
save_stage $hold_stage
