# Floorplan and scan targets of the placed design

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl

set failures 0

# Record one failed item
proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

# Record one passed item
proc pass {message} {
    puts "check_floorplan: ok   $message"
}

# Convert database units to microns
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the instances driven by a net, looking through buffers
proc loads_through_buffers {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list bterm $bterm]
    }
    return $found
}

# Find the clock port behind a clock pin
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

if {[catch {

    # Read the placed design, or a DEF given in CHECK_DEF
    if {[info exists ::env(CHECK_DEF)]} {
        set source $::env(CHECK_DEF)
        if {![file exists $source]} {
            error "$source not found"
        }
        read_kit
        read_def $source
    } else {
        set source [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
        if {![file exists $source]} {
            error "$source not found"
        }
        read_db $source
    }
    puts "check_floorplan: $source"
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]

    # Check the outline: portrait core of 3:2
    set ratio [expr {$core_height / $core_width}]
    if {abs($ratio - $aspect_ratio) > 0.03} {
        fail [format "core %.2f x %.2f um has aspect %.3f, target %.2f" $core_width $core_height $ratio $aspect_ratio]
    } else {
        pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $ratio]
    }

    # Measure the synthesized cell area from the netlist
    # Buffers and ties are left out, as when the floorplan was sized.
    set netlist $build_dir/1_synth.v
    if {![file exists $netlist]} {
        error "$netlist not found"
    }
    set channel [open $netlist]
    set cell_area 0.0
    set cells 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s+(sg13g2_\w+)\s+\S+\s*\($} $line -> master_name]} {
            continue
        }
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_tie* $master_name]} {
            continue
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "cell $master_name of the netlist has no LEF"
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
    close $channel
    if {!$cells} {
        error "no cells read from $netlist"
    }

    # Check the starting utilization
    set macro_area 0.0
    set macros [sram_instances]
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    set message [format "start utilization %.2f%% (%d cells, %.0f um2, macros %.0f um2), target %.0f%% +- %.0f" \
        [expr {100 * $utilization}] $cells $cell_area $macro_area [expr {100 * $target_utilization}] \
        [expr {100 * $utilization_tolerance}]]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail $message
    } else {
        pass $message
    }

    # Check the macros: count, grid and orientation by role
    # Availability macros stand as columns in R90 or MXR90, the maps lie in R0 or MX.
    set grid [$tech getManufacturingGrid]
    if {[llength $macros] != 16} {
        fail "expected 16 macros, found [llength $macros]"
    }
    set banks {}
    set ingress_maps {}
    set egress_maps {}
    set bad 0
    foreach inst $macros {
        set name [$inst getName]
        switch [[$inst getMaster] getName] {
            RM_IHPSG13_1P_64x64_c2_bm_bist {lappend banks $inst; set allowed {R90 MXR90}}
            RM_IHPSG13_1P_256x32_c2_bm_bist {lappend ingress_maps $inst; set allowed {R0 MX}}
            RM_IHPSG13_1P_256x16_c2_bm_bist {lappend egress_maps $inst; set allowed {R0 MX}}
        }
        if {[$inst getOrient] ni $allowed} {
            fail "macro $name has orientation [$inst getOrient], not one of $allowed"
            incr bad
        }
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name at ([um [$box xMin]], [um [$box yMin]]) is off the manufacturing grid"
            incr bad
        }
    }
    if {!$bad} {
        pass "[llength $macros] macros on the [um $grid] um grid, columns in R90 or MXR90, maps in R0 or MX"
    }

    # Check the column band
    # West to east the columns alternate R90 and MXR90, so that each pair faces its lane channel. All stand
    # on one bottom edge, which puts bit e of every bank at one height. Lane channels are 150 to 160 um, the
    # spine 220 to 260 um, back-to-back gaps no wider than two keep-outs, and the outer columns on the core
    # edges.
    set bad 0
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
    set bottom [[[lindex $column 0] getBBox] yMin]
    set index 0
    foreach inst $column {
        set box [$inst getBBox]
        set expected [expr {$index % 2 ? "MXR90" : "R90"}]
        if {[$inst getOrient] ne $expected} {
            fail "column [$inst getName], number $index from the west, is [$inst getOrient], not $expected"
            incr bad
        }
        if {[$box yMin] != $bottom} {
            fail "column [$inst getName] starts at [um [$box yMin]] um, not on the common bottom edge [um $bottom] um"
            incr bad
        }
        if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> bank] || $bank != $index} {
            fail "column number $index from the west holds [$inst getName], not bank $index"
            incr bad
        }
        incr index
    }
    set gaps {}
    set widths {}
    for {set index 0} {$index < [llength $column] - 1} {incr index} {
        set gap [um [expr {[[[lindex $column [expr {$index + 1}]] getBBox] xMin] - [[[lindex $column $index] getBBox] xMax]}]]
        lappend gaps $gap
        switch [expr {$index % 4}] {
            0 - 2 {set range {150.0 160.0}; set role "lane channel"}
            1 {set range {0.0 [expr {2 * $macro_halo + 0.01}]}; set role "back-to-back gap"}
            3 {set range {220.0 260.0}; set role "spine"}
        }
        lassign [subst $range] low high
        if {$gap < $low || $gap > $high} {
            fail [format "%s after column %d is %.2f um, not %.2f to %.2f" $role $index $gap $low $high]
            incr bad
        }
        lappend widths [format %.2f $gap]
    }
    if {[llength $column] == 8} {
        set west_edge [um [expr {[[[lindex $column 0] getBBox] xMin] - [$core xMin]}]]
        set east_edge [um [expr {[$core xMax] - [[[lindex $column 7] getBBox] xMax]}]]
        if {$west_edge > 0.01 || $east_edge > 0.01} {
            fail [format "outer columns stand %.2f and %.2f um from the core edges" $west_edge $east_edge]
            incr bad
        }
    }
    if {!$bad} {
        pass [format "column band west to east R90/MXR90 on one bottom edge at %.2f um, gaps %s um" \
            [um [expr {$bottom - [$core yMin]}]] [join $widths ", "]]
    }

    # Check the bit alignment of the data pins
    # Pin A_DIN[e] of every bank must lie at one height, bit 0 at the south end.
    set bad 0
    for {set bit 0} {$bit < 64} {incr bit 9} {
        set heights {}
        foreach inst $column {
            set iterm [$inst findITerm "A_DIN\[$bit\]"]
            if {$iterm eq "NULL"} {
                error "pin A_DIN\[$bit\] not found on [$inst getName]"
            }
            set box [$iterm getBBox]
            lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set heights [lsort -integer -unique $heights]
        if {[llength $heights] != 1} {
            fail "bit $bit of the banks lies at [llength $heights] heights"
            incr bad
        }
    }
    set low [[[lindex $column 0] findITerm "A_DIN\[0\]"] getBBox]
    set high [[[lindex $column 0] findITerm "A_DIN\[63\]"] getBBox]
    if {[$low yMin] > [$high yMin]} {
        fail "bit 0 of the banks is above bit 63"
        incr bad
    }
    if {!$bad} {
        pass "data bits 0, 9, ..., 63 of all eight banks at one height each, bit 0 at the south end"
    }

    # Check the egress maps: one row on the south edge, pins up
    set bad 0
    foreach inst $egress_maps {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin]} {
            fail "egress map [$inst getName] is not on the south edge with its pins up"
            incr bad
        }
    }
    if {!$bad} {
        pass "egress maps on the south edge, pins up"
    }

    # Check the ingress maps: two stacks of two in the north corners, facing, opening of 500 um or more
    set bad 0
    set west_end [$core xMin]
    set east_start [$core xMax]
    foreach inst $ingress_maps {
        set box [$inst getBBox]
        set upper [expr {[$box yMax] == [$core yMax]}]
        if {($upper && [$inst getOrient] ne "R0") || (!$upper && [$inst getOrient] ne "MX")} {
            fail "ingress map [$inst getName] does not face the shared channel of its stack"
            incr bad
        }
        if {[$box xMin] == [$core xMin]} {
            set west_end [expr {max($west_end, [$box xMax])}]
        } elseif {[$box xMax] == [$core xMax]} {
            set east_start [expr {min($east_start, [$box xMin])}]
        } else {
            fail "ingress map [$inst getName] is not in a corner"
            incr bad
        }
    }
    set opening [um [expr {$east_start - $west_end}]]
    if {$opening < 500.0} {
        fail [format "north opening between the ingress stacks is %.1f um, under 500" $opening]
        incr bad
    }
    if {!$bad} {
        pass [format "ingress maps in two facing stacks in the north corners, opening %.1f um" $opening]
    }

    # Check the keep-outs: a hard blockage over each macro and its halo, and no cell inside
    set halo [expr {round($macro_halo * $dbu)}]
    set keepouts {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend keepouts [list $inst \
            [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    }
    set bad 0
    foreach keepout $keepouts {
        lassign $keepout inst x1 y1 x2 y2
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "macro [$inst getName] has no hard blockage over its [format %.2f $macro_halo] um keep-out"
            incr bad
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout macro x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
                incr bad
            }
        }
    }
    if {!$bad} {
        pass "keep-outs of [format %.2f $macro_halo] um blocked around all macros, no cell inside"
    }

    # Check the placed density of the lane channels and the spine
    # Cell area over the rows between the columns' keep-outs, at most 65% so that the tree, repair and the ECO
    # still fit.
    set density_limit 0.65
    set bad 0
    set densities {}
    set halo [expr {round($macro_halo * $dbu)}]
    for {set index 0} {$index < [llength $column] - 1} {incr index} {
        if {[expr {$index % 4}] == 1} {
            continue
        }
        set x1 [expr {[[[lindex $column $index] getBBox] xMax] + $halo}]
        set x2 [expr {[[[lindex $column [expr {$index + 1}]] getBBox] xMin] - $halo}]
        set y1 [expr {[[[lindex $column $index] getBBox] yMin] - $halo}]
        set y2 [expr {[[[lindex $column $index] getBBox] yMax] + $halo}]
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced] || [string match sg13g2_fill* [$master getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set density [expr {$used / (double($x2 - $x1) * ($y2 - $y1))}]
        set name [expr {$index == 3 ? "spine" : "lane channel after column $index"}]
        lappend densities [format "%s %.1f%%" $name [expr {100 * $density}]]
        if {$density > $density_limit} {
            fail [format "%s is placed at %.1f%%, over %.0f%%" $name [expr {100 * $density}] [expr {100 * $density_limit}]]
            incr bad
        }
    }
    if {!$bad} {
        pass "placed density [join $densities {, }]"
    }

    # Check the pin sides
    set bad 0
    set sides {}
    set south_band_bottom [[[lindex $egress_maps 0] getBBox] yMax]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set side west
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
        } else {
            set side inside
        }
        if {[string match req_* $name]} {
            set expected west
        } elseif {[string match res_* $name] || [string match frame_* $name]} {
            set expected east
        } else {
            set expected north
        }
        if {$side ne $expected} {
            fail "pin $name is on the $side side, not $expected"
            incr bad
        }
        if {$side in {west east} && ([$box yMin] < $south_band_bottom || [$box yMax] > $bottom)} {
            fail "pin $name is at [format %.1f [um [$box yMin]]] um, outside the south band beside the intake and the result FIFO"
            incr bad
        }
        if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) > 5 * $dbu} {
            fail "pin clk is [format %.1f [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]] um from the north centre"
            incr bad
        }
        if {$side eq "north" && ([$box xMin] < $west_end || [$box xMax] > $east_start)} {
            fail "pin $name is over an ingress stack, outside the north opening"
            incr bad
        }
        dict incr sides $side
    }
    if {!$bad} {
        pass "pins by side: [join [lmap {side count} $sides {list $side $count}] {, }], none south, west and east in the south band, clk at the north centre"
    }

    # Check the routing layers against the specification's
    set limits signoff/barreleye_rc.limits.toml
    set channel [open $limits]
    set text [read $channel]
    close $channel
    if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
        error "routing layers not found in $limits"
    }
    set bad 0
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
    if {[lindex $signal_layers 1] ne $top_layer || [lindex $signal_layers 0] ne "Metal2"} {
        fail "flow signal layers $signal_layers, the specification's are Metal2 to $top_layer"
        incr bad
    }
    if {[info exists ::env(CHECK_DEF)]} {
        puts "check_floorplan: note: a DEF holds no routing layer settings, so only the flow's are checked"
    } elseif {[$block getMinRoutingLayer] != 2 || [$block getMaxRoutingLayer] != $top_level} {
        fail "database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not 2 to $top_level"
        incr bad
    }
    foreach net [$block getNets] {
        set special [expr {[$net getSigType] in {POWER GROUND}}]
        set limit [expr {$special ? $supply_level : $top_level}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                    fail "net [$net getName] has a shape on [$layer getName]"
                    incr bad
                    break
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && ([$layer getRoutingLevel] > $limit || (!$special && [$layer getRoutingLevel] == 1 && ![$shape isVia]))} {
                    fail "net [$net getName] is routed on [$layer getName]"
                    incr bad
                    break
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set level [[$box getTechLayer] getRoutingLevel]
                    if {$special && $level != $supply_level} {
                        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $top_supply_layer"
                        incr bad
                    } elseif {!$special && ($level < 2 || $level > $top_level)} {
                        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
                        incr bad
                    }
                }
            }
        }
    }
    if {!$bad} {
        pass "signals on Metal2 to $top_layer, supply pins on $top_supply_layer, nothing above"
    }

    # Trace the scan chains from scan_in to scan_out
    set bad 0
    set on_chain {}
    set counts {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            fail "ports of chain $chain missing"
            incr bad
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set clocks {}
        set last ""
        while 1 {
            set next {}
            set reached_out 0
            foreach entry [loads_through_buffers $net] {
                lassign $entry kind load
                if {$kind eq "bterm"} {
                    if {[$load getName] eq "scan_out\[$chain\]"} {
                        set reached_out 1
                    }
                } elseif {[[$load getMTerm] getName] eq "SCD"} {
                    lappend next [$load getInst]
                }
            }
            if {$reached_out} {
                break
            }
            if {[llength $next] != 1} {
                fail "chain $chain breaks after $length flops ([llength $next] scan loads)"
                incr bad
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $on_chain [$flop getName]]} {
                fail "flop [$flop getName] is on two chains"
                incr bad
                break
            }
            dict set on_chain [$flop getName] $chain
            dict set clocks [clock_source [$flop findITerm CLK]] 1
            incr length
            set last $flop
            set net [[$flop findITerm Q] getNet]
        }
        if {$last ne ""} {
            foreach pattern $sync_first_stages {
                if {[string match $pattern [$last getName]]} {
                    fail "chain $chain ends on synchronizer first stage [$last getName]"
                    incr bad
                }
            }
        }
        if {[dict size $clocks] != 1} {
            fail "chain $chain mixes clocks [dict keys $clocks]"
            incr bad
        }
        dict incr counts [lindex [dict keys $clocks] 0]
        puts "check_floorplan:      chain $chain: $length flops in [dict keys $clocks]"
    }
    foreach {clock count} $scan_chains {
        if {![dict exists $counts $clock] || [dict get $counts $clock] != $count} {
            fail "expected $count chains in $clock, found [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]"
            incr bad
        }
    }
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfrbpq* $master]} {
            fail "flop [$inst getName] is no scan flop ($master)"
            incr bad
        } elseif {[string match sg13g2_sdf* $master]} {
            incr flops
            if {![dict exists $on_chain [$inst getName]]} {
                fail "scan flop [$inst getName] is on no chain"
                incr bad
            }
        }
    }
    if {!$bad} {
        pass "8 chains, [dict get $counts clk] in clk and [dict get $counts pclk] in pclk, all $flops scan flops on them"
    }
} message]} {
    fail "could not run: $message"
}

# Verdict
if {$failures} {
    puts "check_floorplan: FAILED with $failures findings"
    exit 1
}
puts "check_floorplan: PASSED"
exit 0
