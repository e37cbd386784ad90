# barreleye_rc global routing of nets taken out of a routed database
# Sourced by the repair rounds (route_fix.tcl), the antenna stage (route_antenna_fix.tcl) and the ECO
# (eco_route.tcl). reroute_globally takes the given nets' wires out, routes them globally, reports how far
# their guides spread against their pins, and takes out any wire again, so that the detailed router routes
# them from their new guides while it keeps every other wire.
#
# The global router leaves out every net that has detailed wires and does not count their wires against its
# capacity, so it routes these nets over an otherwise empty grid. Two settings follow from that.
#
# No congestion iterations. The overflow on that grid comes only from gcells whose capacity a pin cannot
# avoid, and the iterations push nets round them: on run 16's 5_5_fix, 1,924 nets (3% of the signal nets,
# their wires taken out) came out at 298,094 um after 20 iterations, with detours of up to 1 mm, against
# 195,328 um and at most 34 um over the pins' spread with none; 3 iterations gave 229,953 um, 8 gave
# 288,360 um. Run 16's rounds ran the default 50, and the net of its worst setup path (_24984_, 682 um
# between its pins) was guided 360 um east in the first round and 540 um west in the second, from 0.175 to
# 0.491 pF. With none (run 17's first try, 7223345), no net grew by more than 50 fF in the first round
# (68 in run 16's), and the first round's layout timed -0.769 ns at slow where run 16's timed -8.683 ns.
#
# The macros closed below Metal5. The grid the router sees offers the tracks between the SRAMs' Metal4
# supply pins, which the kept wires of the first detailed route already use, so run 17's first try guided
# net36947 up Metal2 over the ingress map u_map_manager.g_ingress[0] and the detailed router left 18 shorts
# with that macro's VSS on Metal4 after 8 iterations, in the second round and again in the antenna stage.
# Each macro's outline, less macro_inset at each edge for the pins on it, gets no capacity on Metal2 to
# Metal4 here; Metal5 stays open, as it crosses the columns by plan. With no congestion iterations the
# router still leaves a net over a closed macro (net36947 kept its guide up Metal2 over the ingress map), so
# a second pass routes again, with the router's default iterations, only the nets whose guides below Metal5
# reach inside a macro's closed outline (grt::add_net_to_route): net36947 then went round the macro's
# east edge. For those few nets the iterations cost no detour of others. The router keeps that list of nets
# for the rest of the session and routes only them in any later call, so the pass is left out where a
# session routes more than once (the ECO: DETOUR_PASS 0).

set macro_inset 14.4

# Guide and pin spread of the given nets (half-perimeters, um)
proc guide_spread {nets} {
    set pin_spread 0.0
    set guide_spread 0.0
    foreach net $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set gxs {}
        set gys {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend gxs [$box xMin] [$box xMax]
            lappend gys [$box yMin] [$box yMax]
        }
        if {[llength $xs] < 2 || [llength $gxs] == 0} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set gxs [lsort -integer $gxs]
        set gys [lsort -integer $gys]
        set pin_spread [expr {$pin_spread + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
        set guide_spread [expr {$guide_spread + ([lindex $gxs end] - [lindex $gxs 0] + [lindex $gys end] - [lindex $gys 0]) / 1000.0}]
    }
    return [list $guide_spread $pin_spread]
}

# Nets whose guides below Metal5 reach inside a macro's closed outline
proc macro_crossings {nets boxes} {
    set crossing {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} {
                continue
            }
            set box [$guide getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside 0
            foreach macro $boxes {
                lassign $macro x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                lappend crossing $net
                break
            }
        }
    }
    return $crossing
}

proc reroute_globally {nets {detour_pass 1}} {
    set block [ord::get_db_block]
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment TopMetal1 1.0
    foreach {layer adjustment} $::grt_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set closed 0
    set boxes {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) + $::macro_inset}]
        set y0 [expr {[$box yMin] / double($dbu) + $::macro_inset}]
        set x1 [expr {[$box xMax] / double($dbu) - $::macro_inset}]
        set y1 [expr {[$box yMax] / double($dbu) - $::macro_inset}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        foreach layer {Metal2 Metal3 Metal4} {
            set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
        }
        lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        incr closed
    }
    puts "report: $closed macros closed to global routing below Metal5"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -allow_congestion -congestion_iterations 0
    set crossing [macro_crossings $nets $boxes]
    puts "report: [llength $crossing] nets guided over a closed macro"
    if {$detour_pass && [llength $crossing]} {
        foreach net $crossing {
            grt::add_net_to_route $net
        }
        global_route -allow_congestion
        set crossing [macro_crossings $nets $boxes]
        puts "report: [llength $crossing] nets guided over a closed macro after the second pass"
    }
    lassign [guide_spread $nets] guides pins
    puts [format "report: %d nets' guides span %.0f um against their pins' %.0f um" [llength $nets] $guides $pins]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
