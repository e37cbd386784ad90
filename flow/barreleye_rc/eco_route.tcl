# barreleye_rc ECO: procedures shared by the ECO stage (eco.tcl) and its repair on the routed revision's
# own parasitics (eco_fix.tcl)

source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/macro_diodes.tcl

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
    # With no congestion iterations and the macros closed below Metal5 (reroute.tcl); the second pass for
    # nets left over a macro is left out, since the router would route only those nets in every later call
    # of the session
    reroute_globally $nets 0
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

# Move the patch's loads of a base net over the fanout limit to a buffer of their own
# A base net that the patch's loads take over the library's fanout limit of 8 was left to repair_design,
# which put an sg13g2_buf_1 on it that served base and patch loads alike: in run 17's revision,
# fanout37831 on the base net net30726 drove 0.388 pF once routed, on the base's debug read path, and
# setup at slow went from -0.615 ns in the base to -1.931 ns. Here each such net, driven by a base cell or
# an input port, gets an sg13g2_buf_4 at the centre of the patch's loads, which take its output, so that
# the base's own loads keep their driver and see one input pin in place of the patch's. Returns the number
# of nets split.
set eco_fanout_limit 8
proc split_patch_loads {} {
    global block base_names
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver ""
        set loads 0
        set patch_loads {}
        set clock_pins 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                # A clock leaf: new flops join those that have a free load (eco_patch.py)
                incr clock_pins
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
                if {![dict exists $base_names [[$iterm getInst] getName]]} {
                    lappend patch_loads $iterm
                }
            }
        }
        set from_port 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set from_port 1
            } else {
                incr loads
            }
        }
        if {$clock_pins || $loads <= $::eco_fanout_limit || [llength $patch_loads] == 0 ||
            [llength $patch_loads] == $loads} {
            continue
        }
        if {!$from_port && ($driver eq "" || ![dict exists $base_names [$driver getName]])} {
            continue
        }
        set index 0
        while {[$block findInst eco_split_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master eco_split_$index]
        set driven [odb::dbNet_create $block eco_split_net_$index]
        set sum_x 0
        set sum_y 0
        foreach iterm $patch_loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $driven
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        $buffer setLocation [expr {$sum_x / [llength $patch_loads]}] [expr {$sum_y / [llength $patch_loads]}]
        $buffer setPlacementStatus PLACED
        puts "eco: base net [$net getName] has $loads loads, [llength $patch_loads] of the patch moved to eco_split_$index"
        incr split
    }
    return $split
}

# Repair the patch's cells and nets
# PARASITICS is estimate (the placement's estimates, made here) or spef (those read before the call).
# Every base cell and every base net that no patch cell touches is held, so that only the patch's cells are
# sized and only its nets are buffered. Slew and capacitance are repaired by buffering and sizing, setup by
# sizing alone. Hold is not repaired here: with the base held, the resizer could not put a hold buffer on the
# new threshold register's output (RSZ-3009 on u_registers.threshold[0], trial on run 15's base). The global router is started incrementally first: on the routed base,
# without it, resizing stopped the session (signal 11 in GlobalRouter::addDirtyNet from swapMaster, and the
# same from pin swaps); with it, setup buffering failed on the base's fanout buffers (RSZ-0074, a tree from
# global routes reached 1 of 7 pins), and with every guide cleared it stopped the session in
# GlobalRouter::getPinGridPositions. Setup is sized with setup_margin to spare, since the patch's routed nets
# on run 15's base came out 1.7 times their pins' spread on average (96.7 against 56.9 mm over 253 nets),
# which the estimates do not see.
# Returns the names of the cells that are new or resized since the call, for legalization and rerouting.
proc repair_patch {label setup_margin parasitics} {
    global block base_names build_dir
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_layers
    global_route -start_incremental
    split_patch_loads
    if {$parasitics eq "estimate"} {
        estimate_parasitics -placement
    }
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $base_names [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set free_nets [$net getName] 1
            }
        }
    }
    # On the routed revision the base cells stay free for repair_design, which otherwise stopped on a
    # patch net whose loads include a base cell (RSZ-3006 on _01002_, run 16's revision); any base cell
    # that it resizes is put back to its own master, as after the ECO stage's first repair.
    set held {}
    proc hold_base_cells {} {
        upvar held held
        global block base_names
        foreach inst [$block getInsts] {
            if {[dict exists $base_names [$inst getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    if {$parasitics eq "estimate"} {
        hold_base_cells
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    if {$parasitics ne "estimate"} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $base_names $name] && [dict exists $before $name] &&
                [dict get $before $name] ne [[$inst getMaster] getName]} {
                puts "eco: $name kept at [dict get $before $name], not [[$inst getMaster] getName]"
                $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
            }
        }
        hold_base_cells
    }
    repair_timing -setup -sequence "sizeup" -skip_pin_swap -skip_buffering -setup_margin $setup_margin -repair_tns 20
    foreach object $held {
        $object setDoNotTouch 0
    }
    # Buffer what sizing cannot drive
    # The kit has a single drive of several gates that the patch uses (sg13g2_o21ai_1, sg13g2_nand4_1),
    # and on run 15's base two of them, in a row on a lane's eligibility path, drove 0.22 and 0.19 pF of
    # routed wire at 3.2 and 3.5 ns of slew after sizing (trial in a scratch folder). The resizer's own
    # setup buffering fails on the routed base (above), so each patch cell output that still drives over
    # eco_buffer_cap (pF) gets an sg13g2_buf_4 beside it, which takes all the net's loads. Buffers are sized
    # instead.
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set buffered 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {[dict exists $base_names $name] || $master_name eq "sg13g2_antennanp" ||
            [string match sg13g2_buf_* $master_name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set sta_net [get_nets -of_objects [get_pins "$name/[[$iterm getMTerm] getName]"]]
            set cap [sta::capacitance_sta_ui [$sta_net capacitance [sta::cmd_scene] max]]
            if {$cap <= $::eco_buffer_cap} {
                continue
            }
            set index 0
            while {[$block findInst eco_drive_$index] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block $buffer_master eco_drive_$index]
            set driven [odb::dbNet_create $block eco_drive_net_$index]
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    $load disconnect
                    $load connect $driven
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $driven
            lassign [$inst getLocation] x y
            $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
            $buffer setPlacementStatus PLACED
            puts [format "eco: %s drives %.3f pF, buffered by eco_drive_%d" $name $cap $index]
            incr buffered
        }
    }
    global_route -end_incremental
    if {$buffered} {
        if {$parasitics eq "estimate"} {
            estimate_parasitics -placement
        }
    }
    report_timing_summary $build_dir/reports/eco_timing_$label.txt
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    eco_step "patch repaired ($label): [llength $changed] cells new or resized"
    return $changed
}

# Repair antennas on every net that breaks a rule
# The detailed router moves the wires of base nets round the nets it routes, and in run 16's revision 7 base
# nets came out over a rule (cumulative ratios 205 to 540) while this repair looked only at the nets that the
# ECO touched. So each round checks the whole design (the routed base has none over a rule), puts a diode
# beside each gate pin over a rule, as the base's antenna stage does (route_antenna_fix.tcl), and routes those
# nets again, for up to ECO_ANTENNA_ROUNDS rounds (default 2). NETS, the nets the ECO touched, are counted
# apart in the report. Each round also puts a diode beside each gate at a memory without one (an SRAM input,
# or a load of an SRAM output: macro_diodes.tcl), since the kit's rules on the GDS count the wire inside the
# SRAM, which check_antennas does not see. New diodes join the dictionary of new cells named by
# new_insts_name.
proc repair_antennas_on {nets new_insts_name} {
    upvar $new_insts_name new_insts
    global block build_dir
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set antenna_rounds 2
    if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
        set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
    }
    set touched [dict create]
    foreach net $nets {
        dict set touched [$net getName] 1
    }
    for {set round 1} {1} {incr round} {
        set report $build_dir/reports/eco_antennas_$round.txt
        set count [check_antennas -report_file $report]
        set pins [dict create]
        set net_name ""
        set pin ""
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^Net: (\S+)} $line match name]} {
                set net_name $name
                set pin ""
            } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line match inst_name pin_name]} {
                if {$net_name eq ""} {
                    error "antenna report: pin $inst_name/$pin_name before any net"
                }
                set pin [list $inst_name $pin_name]
            } elseif {[string match *(VIOLATED)* $line]} {
                if {$pin eq ""} {
                    error "antenna report: a ratio over its rule before any pin"
                }
                if {![dict exists $pins $net_name] || [lsearch -exact [dict get $pins $net_name] $pin] < 0} {
                    dict lappend pins $net_name $pin
                }
            }
        }
        close $file
        if {[dict size $pins] != $count} {
            error "antenna report: [dict size $pins] nets with a pin over a rule read, $count nets over a rule"
        }
        set of_touched 0
        foreach name [dict keys $pins] {
            if {[dict exists $touched $name]} {
                incr of_touched
            }
        }
        puts "report: antenna round $round, $count nets break a rule, $of_touched of them among the\
            [llength $nets] nets the ECO touched"
        set bare [macro_diode_bare $block]
        puts "report: antenna round $round, [llength $bare] gates at the memories without a diode beside them:\
            [macro_diode_count $bare]"
        if {($count == 0 && [llength $bare] == 0) || $round > $antenna_rounds} {
            break
        }
        remove_fillers
        set violating {}
        foreach diode [macro_diode_insert $block $bare eco_memory_diode] {
            dict set new_insts [$diode getName] $diode
        }
        foreach gate $bare {
            set net [lindex $gate 1]
            if {[lsearch -exact $violating $net] < 0} {
                lappend violating $net
            }
        }
        dict for {name net_pins} $pins {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "antenna report: net $name is not in the design"
            }
            if {[lsearch -exact $violating $net] < 0} {
                lappend violating $net
            }
            foreach item $net_pins {
                lassign $item inst_name pin_name
                set gate [$block findInst $inst_name]
                if {$gate eq "NULL"} {
                    error "antenna report: cell $inst_name is not in the design"
                }
                set name "eco_diode_[dict size $new_insts]"
                while {[$block findInst $name] ne "NULL"} {
                    append name _
                }
                set inst [odb::dbInst_create $block $diode $name]
                $inst setOrient R0
                $inst setLocation {*}[$gate getLocation]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                dict set new_insts $name $inst
            }
        }
        global_connect
        place_new $new_insts
        route_nets $violating
    }
}

# Write the names of the cells that the ECO added
proc write_new_cells {file new_insts} {
    set channel [open $file w]
    foreach name [lsort [dict keys $new_insts]] {
        puts $channel $name
    }
    close $channel
}

