# Stage reports

# Write setup and hold summary at every corner
proc report_timing_summary {file {paths 5}} {
    set channel [open $file w]
    foreach {corner cell_corner sram_corner} $::corners {
        set scene [sta::find_scene $corner]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $channel [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $corner $wns $tns $hold]
        puts [format "report: %-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $corner $wns $tns $hold]
    }
    close $channel
    report_checks -path_delay max -scenes $::setup_corner -group_path_count $paths -format end >> $file
    report_checks -path_delay max -scenes $::setup_corner -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $file
}

# Write cell count, area and utilization
proc report_area {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set channel [open $file w]
    puts $channel [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization %.4f" \
        $cells $cell_area $macro_area $core_area $utilization]
    close $channel
    puts [format "report: %d cells, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
        $cells $cell_area $macro_area [expr {100 * $utilization}]]
}

# Save a stage database and its netlist
proc save_stage {name} {
    write_db $::build_dir/$name.odb.tmp
    file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

# Write clock arrivals at the register, clock gate and SRAM clock pins of the setup corner
proc report_clock_arrivals {file} {
    set groups {flops {} gates {} srams {}}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_*dfr* $master] || [string match sg13g2_sdf* $master]} {
            dict lappend groups flops $pin
        } elseif {[string match sg13g2_*lgcp* $master]} {
            dict lappend groups gates $pin
        } elseif {[string match RM_IHPSG13_* $master]} {
            dict lappend groups srams $pin
        }
    }
    set channel [open $file w]
    foreach {group pins} $groups {
        set arrivals {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            puts $channel [format "%-6s none" $group]
            continue
        }
        set sorted [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%-6s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" $group [llength $arrivals] \
            [lindex $sorted 0] $mean [lindex $sorted end]]
        puts $channel $line
        puts "report: clock arrivals $line"
    }
    close $channel
}
