# Antenna diodes at the memories of a layout
#
# The kit's antenna rules on the GDS add the wire inside an SRAM to the nets at its pins and count a diode's
# diffusion only from the metal that joins it, so the flow puts a diode beside every SRAM input and every gate
# that an SRAM output drives (flow/barreleye_rc/macro_diodes.tcl). This check reads the layout on its own and
# lists each such gate pin that has no sg13g2_antennanp on its net, nor a tie cell driving it, within
# CHECK_REACH um (default 50, the flow's reach) of the pin, Manhattan distance between pin centres. It fails on any such pin, on
# a layout with no SRAM pins, and on a placed instance it cannot measure.
#
# CHECK_ODB names the layout (default build/barreleye_rc/6_final.odb).

set odb build/barreleye_rc/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set odb $::env(CHECK_ODB)
}
set reach_um 50.0
if {[info exists ::env(CHECK_REACH)] && $::env(CHECK_REACH) ne ""} {
    set reach_um $::env(CHECK_REACH)
}
read_db $odb
set block [ord::get_db_block]
set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]

# Pin centre in DBU, from the pin's shapes
proc centre {iterm} {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0 && [$box xMin] == 0 && [$box yMin] == 0} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether the net holds a diode, or a tie cell that drives it, within reach of the pin
proc protected {iterm net} {
    lassign [centre $iterm] x y
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        set name [$master getName]
        if {$name eq "sg13g2_antennanp" || ([string match sg13g2_tie* $name] && [$other isOutputSignal])} {
            lassign [centre $other] ox oy
            if {abs($ox - $x) + abs($oy - $y) <= $::reach} {
                return 1
            }
        }
    }
    return 0
}

set inputs 0
set loads 0
set bare {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            incr inputs
            if {![protected $iterm $net]} {
                lappend bare "[$inst getName]/[[$iterm getMTerm] getName] (SRAM input, net [$net getName])"
            }
        } elseif {$direction eq "OUTPUT"} {
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp" ||
                    [[$load getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                incr loads
                if {![protected $load $net]} {
                    lappend bare "[[$load getInst] getName]/[[$load getMTerm] getName] (load of\
                        [$inst getName]/[[$iterm getMTerm] getName], net [$net getName])"
                }
            }
        }
    }
}

puts "FIGURE memory_gate_pins $inputs SRAM inputs, $loads loads of SRAM outputs"
puts "FIGURE memory_gate_pins_without_diode [llength $bare]"
foreach item [lrange $bare 0 49] {
    puts "check_memory_diodes: no diode within $reach_um um of $item"
}
if {[llength $bare] > 50} {
    puts "check_memory_diodes: ... and [expr {[llength $bare] - 50}] more"
}
if {$inputs == 0} {
    puts "check_memory_diodes: FAIL no SRAM input pins found in $odb"
    exit 1
}
if {[llength $bare]} {
    puts "check_memory_diodes: FAIL [llength $bare] gate pins at the memories without a diode beside them"
    exit 1
}
puts "check_memory_diodes: PASS"
