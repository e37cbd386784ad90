# Netlist exchange with the ECO patch

# Write every instance and port with its signal connections
# One line per instance (name, master, centre in database units, placement status), each followed by
# its connected signal pins, then one line per port. Names are written as the database holds them.
proc write_connectivity {file} {
    set block [ord::get_db_block]
    set channel [open $file.tmp w]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $channel "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
                continue
            }
            puts $channel "pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        puts $channel "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
    close $channel
    file rename -force $file.tmp $file
}
