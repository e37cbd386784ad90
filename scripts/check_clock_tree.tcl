# Clock tree check

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/barreleye_rc/parasitics.tcl

set failures 0
set skew_limit 0.6
set sram_lead_min 0.1
set sram_lead_max 0.4
set core_clock clk

# Record one failed item
proc fail {message} {
    puts "check_clock_tree: FAIL $message"
    incr ::failures
}

# Summarize a list of arrivals
proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

if {[catch {
    if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow typ fast}} {
        error "set CHECK_CORNER to slow, typ or fast"
    }
    set corner $::env(CHECK_CORNER)

    # Take another database or parasitics when given
    # CHECK_SPEF=estimate estimates wires from the placement, for a database before extraction.
    set database $build_dir/6_final.odb
    if {[info exists ::env(CHECK_ODB)]} {
        set database $::env(CHECK_ODB)
    }
    set parasitics $build_dir/6_final.spef
    if {[info exists ::env(CHECK_SPEF)]} {
        set parasitics $::env(CHECK_SPEF)
    }
    foreach file [list $database $sdc_file] {
        if {![file exists $file]} {
            error "$file not found"
        }
    }
    if {$parasitics ne "estimate" && ![file exists $parasitics]} {
        error "$parasitics not found"
    }
    puts "check_clock_tree: $database with $parasitics at corner $corner in mode func"

    # Load one corner
    # Each corner runs in its own session, since with several loaded the latencies of one leak into another.
    read_db $database
    set found 0
    foreach {name cell_corner sram_corner} $corners {
        if {$name ne $corner} {
            continue
        }
        define_corners $corner
        read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
        }
        set found 1
    }
    if {!$found} {
        error "corner $corner is not in setup.tcl"
    }

    # Read or estimate parasitics
    # An extraction is read at the corner's capacitance, as sign-off times the corner (parasitics.tcl).
    if {$parasitics eq "estimate"} {
        set_parasitics
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        estimate_parasitics -placement
    } else {
        set channel [file tempfile copy check_clock_tree_$corner.spef]
        close $channel
        write_corner_spef $parasitics $corner $copy
        read_spef $copy
        file delete $copy
        puts "check_clock_tree: capacitance times [dict get $corner_cap_scale $corner] at $corner"
    }

    # Read the constraints with the tree built
    set ::sdc_mode func
    set ::clock_tree_built 1
    read_sdc $sdc_file

    # Check parasitics cover every net
    if {$parasitics ne "estimate"} {
        utl::redirectStringBegin
        report_parasitic_annotation
        set log [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
            error "report_parasitic_annotation gave no count: $log"
        }
        if {![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
            error "report_parasitic_annotation gave no partial count: $log"
        }
        if {$unannotated || $partial} {
            fail "$unannotated drivers have no parasitics and $partial have some missing in $parasitics"
        }
    }

    # Find SRAMs and clock gates by master
    set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
    set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *]
    puts "check_clock_tree: [llength $srams] SRAMs and [llength $gates] clock gates in the design"

    # Map clock nets to their drivers
    # A clock that reaches its registers through no buffer or inverter has no tree.
    set clock_nets [sta::find_all_clk_nets]
    set buffers [dict create]
    set widest_fanout 0
    set widest_net ""
    foreach db_net $clock_nets {
        set net [get_nets [$db_net getName]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest_fanout} {
            set widest_fanout [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                foreach clock [get_property $driver clocks] {
                    dict incr buffers [get_name $clock]
                }
            }
        }
    }
    puts "check_clock_tree: [llength $clock_nets] clock nets, widest $widest_net with $widest_fanout loads"

    # Read every clock-network pin's slew and limit
    # OpenSTA's limit is the tighter of Liberty's max_transition and any set_max_transition in the constraints,
    # including a -clock_path one.
    set slew [dict create]
    set limit [dict create]
    foreach db_net $clock_nets {
        utl::redirectStringBegin
        report_check_types -max_slew -verbose -net [get_nets [$db_net getName]] -max_count 1000000 -digits 4
        set log [utl::redirectStringEnd]
        set pin ""
        foreach line [split $log "\n"] {
            if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
                continue
            }
            if {$pin ne "" && [regexp {^max slew\s+(\S+)$} $line -> value]} {
                dict set limit $pin $value
            } elseif {$pin ne "" && [regexp {^slew\s+(\S+)$} $line -> value]} {
                dict set slew $pin $value
                set pin ""
            }
        }
    }

    # Measure each clock
    set figures [dict create]
    foreach clock_name {clk pclk} {
        set clock [get_clocks -quiet $clock_name]
        if {$clock eq ""} {
            fail "no clock $clock_name in the constraints"
            continue
        }
        if {![get_property $clock is_propagated]} {
            fail "$clock_name is ideal"
            continue
        }
        set tree_buffers [expr {[dict exists $buffers $clock_name] ? [dict get $buffers $clock_name] : 0}]
        if {$tree_buffers == 0} {
            fail "no clock tree for $clock_name: no buffer or inverter drives its network"
            continue
        }
        set half_period [expr {[get_property $clock period] / 2.0}]

        # Collect arrivals of the triggering edge
        # A falling-edge register counts from the falling edge at half the period. Skew compares late arrivals
        # alone, and the spread from the earliest early arrival, which adds the derates, is only reported.
        set groups [dict create flops {} srams {} gates {}]
        set early {}
        set pins [dict create flops {} srams {} gates {}]
        set unclocked {}
        foreach {edge offset} [list rise 0.0 fall $half_period] {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                set master [get_property [get_cells -of_objects $pin] ref_name]
                set group [expr {$master in $sram_masters ? "srams" : "flops"}]
                set arrival [get_property $pin arrival_max_$edge]
                if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                    lappend unclocked [get_full_name $pin]
                    continue
                }
                dict lappend groups $group [expr {$arrival - $offset}]
                dict lappend pins $group [get_full_name $pin]
                lappend early [expr {[get_property $pin arrival_min_$edge] - $offset}]
            }
        }
        foreach pin [get_pins -quiet -of_objects $gates -filter "is_clock == 1"] {
            if {$clock_name ni [lmap item [get_property $pin clocks] {get_name $item}]} {
                continue
            }
            dict lappend groups gates [get_property $pin arrival_max_rise]
            dict lappend pins gates [get_full_name $pin]
        }

        if {[llength $unclocked]} {
            fail "[llength $unclocked] register clock pins of $clock_name have no arrival, such as [lindex $unclocked 0]"
        }

        # Report each group
        foreach group {flops srams gates} {
            set values [dict get $groups $group]
            if {![llength $values]} {
                puts [format "check_clock_tree: %-4s %-5s none" $clock_name $group]
                continue
            }
            lassign [summary $values] low high mean
            puts [format "check_clock_tree: %-4s %-5s %5d pins  arrival min %.3f  max %.3f  mean %.3f  spread %.3f ns" \
                $clock_name $group [llength $values] $low $high $mean [expr {$high - $low}]]
        }

        # Check skew and insertion delay over the flops
        # The SRAMs are clocked early on purpose, against their hold time, and are checked for that lead below.
        set registers [dict get $groups flops]
        if {![llength $registers]} {
            fail "no registers found on $clock_name"
            continue
        }
        lassign [summary $registers] low high mean
        set skew [expr {$high - $low}]

        # Check the SRAMs' lead on the flops
        # The lead is planned as 1 ns at the slow corner and scales with the tree's delay, so it is held to a
        # share of the flops' mean insertion delay.
        if {$clock_name eq $core_clock} {
            set srams_out 0
            foreach pin [dict get $pins srams] arrival [dict get $groups srams] {
                set lead [expr {($mean - $arrival) / $mean}]
                if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
                    incr srams_out
                    puts [format "check_clock_tree: %s leads the flops' mean by %.3f ns, %.0f%% of it" $pin \
                        [expr {$mean - $arrival}] [expr {100 * $lead}]]
                }
            }
            if {$srams_out} {
                fail [format "%d SRAM clock pins lead the flops' mean arrival by less than %.0f%% or more than %.0f%% of it" \
                    $srams_out [expr {100 * $sram_lead_min}] [expr {100 * $sram_lead_max}]]
            }
        }
        set earliest [lindex [summary $early] 0]
        puts [format "check_clock_tree: %-4s flops: skew %.3f ns, insertion delay mean %.3f ns, max %.3f ns, %d buffers and inverters" \
            $clock_name $skew $mean $high $tree_buffers]
        puts [format "check_clock_tree: %-4s registers: latest late minus earliest early arrival %.3f ns, with derates" \
            $clock_name [expr {$high - $earliest}]]
        if {$clock_name eq $core_clock && $skew > $skew_limit} {
            fail [format "%s skew %.3f ns is over %.3f ns" $clock_name $skew $skew_limit]
        }
        dict set figures $clock_name [list $skew $mean $high]

        # Check clock-pin slew
        set worst_slew 0.0
        set worst_pin ""
        set unread {}
        foreach group {flops srams gates} {
            foreach pin [dict get $pins $group] {
                if {![dict exists $slew $pin]} {
                    lappend unread $pin
                    continue
                }
                set value [dict get $slew $pin]
                if {$value >= $worst_slew} {
                    set worst_slew $value
                    set worst_pin $pin
                }
            }
        }
        if {$worst_pin ne ""} {
            puts [format "check_clock_tree: %-4s worst clock-pin slew %.3f ns at %s, limit %.3f ns" \
                $clock_name $worst_slew $worst_pin [dict get $limit $worst_pin]]
            dict lappend figures $clock_name $worst_slew
        }
        if {[llength $unread]} {
            fail "no slew reported at [llength $unread] clock pins of $clock_name, such as [lindex $unread 0]"
        }
    }

    # Check slew at every pin of the clock network
    set over {}
    dict for {pin value} $slew {
        if {$value > [dict get $limit $pin]} {
            lappend over [format "%s %.3f ns, limit %.3f ns" $pin $value [dict get $limit $pin]]
        }
    }
    puts "check_clock_tree: [dict size $slew] clock-network pins, [llength $over] over their slew limit"
    foreach item [lrange $over 0 4] {
        puts "check_clock_tree: slew over limit at $item"
    }
    if {[llength $over]} {
        fail "[llength $over] clock-network pins are over their slew limit"
    }

    # Report each clock gate's lead over its loads and the setup slack of its enable
    # The loads are the registers reached from the gate's output through buffers and inverters. Every
    # enable must meet setup, the same-cycle ones included.
    set worst_enable ""
    set largest_lead 0.0
    set missed 0
    foreach gate $gates {
        set name [get_full_name $gate]
        set inst [sta::sta_to_db_inst $gate]
        if {$inst eq "NULL"} {
            error "clock gate $name not found in the database"
        }
        set frontier [list [[$inst findITerm GCLK] getNet]]
        set arrivals {}
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend frontier [$out getNet]
                        }
                    }
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
                    set arrival [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                        lappend arrivals $arrival
                    }
                }
            }
        }
        set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        set slack [get_property [get_pins $name/GATE] slack_max]
        if {![llength $arrivals] || ![string is double -strict $gate_arrival]} {
            puts "check_clock_tree: gate $name has no clocked loads"
            continue
        }
        lassign [summary $arrivals] low high mean
        set lead [expr {$mean - $gate_arrival}]
        set largest_lead [expr {max($largest_lead, $lead)}]
        puts [format "check_clock_tree: gate %-52s %4d loads  lead %.3f ns  enable slack %s ns" $name \
            [llength $arrivals] $lead [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]]
        if {[string is double -strict $slack]} {
            if {$worst_enable eq "" || $slack < $worst_enable} {
                set worst_enable $slack
            }
            if {$slack < 0} {
                incr missed
            }
        }
    }
    if {$missed} {
        fail "$missed clock-gate enables miss setup, worst [format %.3f $worst_enable] ns"
    }
    if {$worst_enable ne ""} {
        puts [format "FIGURE clock_gate_enable_slack_ns_%s %.3f" $corner $worst_enable]
    }
    puts [format "FIGURE clock_gate_lead_max_ns_%s %.3f" $corner $largest_lead]

    # Print the core clock's figures
    if {[dict exists $figures $core_clock]} {
        lassign [dict get $figures $core_clock] skew mean high worst_slew
        puts [format "FIGURE clock_skew_ns_%s %.3f" $corner $skew]
        puts [format "FIGURE clock_insertion_ns_%s %.3f" $corner $mean]
        puts [format "FIGURE clock_insertion_max_ns_%s %.3f" $corner $high]
        if {$worst_slew ne ""} {
            puts [format "FIGURE clock_pin_slew_ns_%s %.3f" $corner $worst_slew]
        }
    }
} message]} {
    fail "could not run: $message"
}

# Verdict
if {$failures} {
    puts "check_clock_tree: FAIL with $failures findings"
    exit 1
}
puts "check_clock_tree: PASS"
exit 0
