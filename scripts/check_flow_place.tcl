# Placement checks of constraints, macros and supplies

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
set_thread_count $threads

set failures 0

# Record one failed item
proc fail {message} {
    puts "check_flow_place: FAIL $message"
    incr ::failures
}

# Count the warning lines of a captured report
proc warning_lines {text pattern} {
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp $pattern $line]} {
            lappend found $line
        }
    }
    return $found
}

if {[catch {
    if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {func shift}} {
        error "set CHECK_MODE to func or shift"
    }
    set mode $::env(CHECK_MODE)

    # Take another database or constraint file when one is given
    set database $build_dir/3_place.odb
    if {[info exists ::env(CHECK_ODB)]} {
        set database $::env(CHECK_ODB)
    }
    if {[info exists ::env(CHECK_SDC)]} {
        set sdc_file $::env(CHECK_SDC)
    }
    if {![file exists $database]} {
        error "$database not found"
    }
    if {![file exists $sdc_file]} {
        error "$sdc_file not found"
    }
    puts "check_flow_place: $database with $sdc_file in mode $mode"

    # Open the placed design
    read_db $database
    load_corners
    set_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

    # Read the constraints and catch names that match nothing
    # OpenSTA only warns when a get_* query matches nothing, which would leave a constraint out silently.
    utl::redirectStringBegin
    set read_error [catch {read_constraints $mode} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$read_error} {
        fail "constraints do not read: $message"
    }
    foreach line [warning_lines $log {STA-[0-9]+}] {
        fail "constraint warning: $line"
    }

    # Check for unclocked registers, unconstrained endpoints and loops
    estimate_parasitics -placement
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::redirectStringEnd]
    set findings [warning_lines $log {\S}]
    if {[llength $findings]} {
        puts [join [lrange $findings 0 40] "\n"]
        fail "check_setup reports [llength $findings] lines"
    }

    # Check for endpoints without a required time
    utl::redirectStringBegin
    report_checks -unconstrained -path_delay max -group_path_count 5 -format end
    set log [utl::redirectStringEnd]
    if {[regexp {\(unconstrained\)|unconstrained} $log]} {
        puts $log
        fail "report_checks shows unconstrained paths"
    }

    # Check the macros: placed, fixed, on the grid, inside the core and apart
    set block [ord::get_db_block]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set macros [sram_instances]
    if {[llength $macros] != 16} {
        fail "expected 16 macros, found [llength $macros]"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name at ($x, $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getId] < [$inst getId]} {
                continue
            }
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }

    # Check standard cell legality
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }

    # Check that no standard cell overlaps a macro
    # check_placement passes cells that lie under a macro which is not fixed.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set second [$macro getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                fail "cell [$inst getName] overlaps macro [$macro getName]"
            }
        }
    }

    # Check that every supply pin is on its net
    set supply_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr supply_pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    puts "check_flow_place: $supply_pins supply pins connected"

    # Check that the grid reaches every supply pin
    foreach net {VDD VSS} {
        utl::redirectStringBegin
        set grid_error [catch {check_power_grid -net $net} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {$grid_error} {
            fail "power grid of $net: $message"
        }
        foreach line [warning_lines $log {WARNING PSM}] {
            fail "power grid of $net: $line"
        }
    }

    # Report setup at the slow corner
    set scene [sta::find_scene $setup_corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set report $build_dir/reports/place_timing_$mode.txt
    if {[info exists ::env(CHECK_ODB)] || [info exists ::env(CHECK_SDC)]} {
        set report $build_dir/reports/place_timing_${mode}_given_input.txt
    }
    set channel [open $report w]
    puts $channel [format "mode %s corner %s setup WNS %.3f ns TNS %.3f ns" $mode $setup_corner $wns $tns]
    close $channel
    report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format end >> $report
    report_checks -path_delay max -scenes $setup_corner -endpoint_path_count 1 -group_path_count 5 >> $report
    puts [format "check_flow_place: %s setup WNS %.3f ns, TNS %.3f ns at %s (ideal clocks), report in %s" \
        $mode $wns $tns $setup_corner $report]
} message]} {
    fail "could not run: $message"
}

# Verdict
if {$failures} {
    puts "check_flow_place: FAILED with $failures findings"
    exit 1
}
puts "check_flow_place: PASSED"
exit 0
