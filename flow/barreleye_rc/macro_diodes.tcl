# barreleye_rc antenna diodes at the memories
#
# The kit's antenna rules, measured on the GDS, add the metal inside an SRAM to the nets at its pins, and count
# a driver's or a diode's diffusion only from the metal layer that joins it to the gate. check_antennas sees
# neither: it takes a memory's pins at their LEF areas and does not count the wire inside the macro, which
# takes up to 41% of the limit on an SRAM input. So a net at a memory can pass check_antennas and break the
# rule on the GDS, and a new route can move such a fault to any other net at a memory.
#
# Each gate at a memory therefore gets a diode beside it: every input pin of an SRAM, and every input pin
# that an SRAM output drives. A diode joined on Metal1 or Metal2 beside the gate counts from the lowest
# layers, whatever the route above. A tie cell beside an SRAM input drives it from Metal1 and needs no diode.
# The flow puts the diodes in after placement (diodes.tcl), on every such gate but the SRAMs' clock pins,
# whose nets the clock tree has yet to build; the antenna rounds after routing (route_antenna_fix.tcl) put
# one beside the clock pins and beside any gate that the tree or a later repair left without one.
#
# Needs setup.tcl (macro_halo).

# Distance from a gate pin's centre to a diode's pin centre, in um, within which the diode is beside the pin
# An SRAM input's gate area is at least 0.20 um2 and a flop's D pin's 0.11 um2, so the rule of 200 allows 40
# and 22 um2 of metal. A straight wire of 50 um at the least width (0.2 um) is 10 um2: a ratio of 50 on an
# SRAM input, which with the SRAM's own 41% (82) stays at 132, and of 92 on a D pin. On run 22's placement
# before the tree, as a trial, the legalizer left 37 of the 3,904 gates' diodes beyond 25 um and none beyond
# 43 um.
set macro_diode_reach 50.0

# Centre of an instance pin, in DBU
proc macro_diode_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a diode, or a tie cell that drives the net, is beside the pin
proc macro_diode_present {block iterm net} {
    set reach [expr {round($::macro_diode_reach * [$block getDbUnitsPerMicron])}]
    lassign [macro_diode_centre $iterm] x y
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL" ||
            ([$other isOutputSignal] && [string match sg13g2_tie* [$master getName]])} {
            lassign [macro_diode_centre $other] ox oy
            if {abs($ox - $x) + abs($oy - $y) <= $reach} {
                return 1
            }
        }
    }
    return 0
}

# The gate pins at the memories, as {pin net kind}, kind "input" for an SRAM input and "load" for a pin that
# an SRAM output drives. With SKIP_CLOCKS, the SRAMs' clock pins (by the timing library) are left out.
proc macro_diode_gates {block {skip_clocks 0}} {
    set clock_pins [dict create]
    if {$skip_clocks} {
        set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
        foreach pin [get_pins -of_objects $srams] {
            if {[get_property $pin is_clock]} {
                dict set clock_pins [sta::sta_to_db_pin $pin] 1
            }
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_pins $iterm]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend gates [list $iterm $net input]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$master getType] ni {BLOCK CORE_ANTENNACELL}} {
                        lappend gates [list $load $net load]
                    }
                }
            }
        }
    }
    return $gates
}

# The gate pins at the memories without a diode beside them
proc macro_diode_bare {block {skip_clocks 0}} {
    set bare {}
    foreach gate [macro_diode_gates $block $skip_clocks] {
        lassign $gate iterm net kind
        if {![macro_diode_present $block $iterm $net]} {
            lappend bare $gate
        }
    }
    return $bare
}

# Put a diode beside each of the gate pins, unplaced by legality: outside the SRAM's keep-out on the side that
# holds its pin, or on a load cell's own place. Returns the new diodes; each is named PREFIX_N.
proc macro_diode_insert {block gates prefix} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round($::macro_halo * $dbu) + [$master getWidth]}]
    set width [$master getWidth]
    set height [$master getHeight]
    set core [$block getCoreArea]
    set diodes {}
    foreach gate $gates {
        lassign $gate iterm net kind
        set inst [$iterm getInst]
        if {$kind eq "input"} {
            lassign [macro_diode_centre $iterm] x y
            set box [$inst getBBox]
            set sides [list \
                [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set side [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
            switch $side {
                west {set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$y - $height / 2}]}
                east {set x [expr {[$box xMax] + $gap}]; set y [expr {$y - $height / 2}]}
                south {set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}]}
                north {set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $gap}]}
            }
        } else {
            lassign [$inst getLocation] x y
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        set name ${prefix}_[llength $diodes]
        while {[$block findInst $name] ne "NULL"} {
            append name _
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setOrient R0
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes $diode
    }
    return $diodes
}

# Move the diode of each SRAM input that a repair put behind a new cell (a hold delay cell or a buffer) to the
# input's new net: a diode within reach of the pin on the net before the new cells, up to three cells back.
# Returns the number of diodes moved.
proc macro_diode_follow {block gates} {
    set reach [expr {round($::macro_diode_reach * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach gate $gates {
        lassign $gate iterm net kind
        if {$kind ne "input"} {
            continue
        }
        lassign [macro_diode_centre $iterm] x y
        set upstream $net
        set found ""
        for {set step 0} {$step < 3 && $found eq ""} {incr step} {
            set driver ""
            foreach other [$upstream getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
                break
            }
            set inputs {}
            foreach other [$driver getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    lappend inputs [$other getNet]
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set upstream [lindex $inputs 0]
            foreach other [$upstream getITerms] {
                if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    lassign [macro_diode_centre $other] ox oy
                    if {abs($ox - $x) + abs($oy - $y) <= $reach} {
                        set found $other
                        break
                    }
                }
            }
        }
        if {$found ne ""} {
            $found disconnect
            $found connect $net
            incr moved
        }
    }
    return $moved
}

# Hold the memories' diodes, and the tie cells beside SRAM inputs, where they are: later legalization moves
# the cells round them
proc macro_diode_hold {block} {
    set held 0
    foreach gate [macro_diode_gates $block] {
        lassign $gate iterm net kind
        set reach [expr {round($::macro_diode_reach * [$block getDbUnitsPerMicron])}]
        lassign [macro_diode_centre $iterm] x y
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL" ||
                ([$other isOutputSignal] && [string match sg13g2_tie* [$master getName]])} {
                lassign [macro_diode_centre $other] ox oy
                if {abs($ox - $x) + abs($oy - $y) <= $reach && [$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus FIRM
                    incr held
                }
            }
        }
    }
    return $held
}

# Count gate pins by kind
proc macro_diode_count {gates} {
    set counts {input 0 load 0}
    foreach gate $gates {
        dict incr counts [lindex $gate 2]
    }
    return "[dict get $counts input] SRAM inputs and [dict get $counts load] loads of SRAM outputs"
}
