# Name the instance at each gate place of the GDS antenna check (check_antenna_gds.sh writes gates.txt)
#
# For each line "x y rule ratio cell" of CHECK_PLACES (um, in the top cell), prints the instance whose
# outline holds the place, its master and the nets on its input pins; for an SRAM, the gate lies inside
# the macro and the line names the SRAM only. CHECK_ODB names the layout. Fails on a place with no
# instance and on an unreadable line.

foreach name {CHECK_ODB CHECK_PLACES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set file [open $::env(CHECK_PLACES)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) (\S+)} $line match x y rule ratio]} {
        puts "gate_places: FAIL line not read: $line"
        incr failures
        continue
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        puts "gate_places: FAIL no instance at ($x, $y), $rule ratio $ratio"
        incr failures
        continue
    }
    foreach inst $found {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
                lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
            }
        }
        puts "gate_places: ($x, $y) $rule ratio $ratio: [$inst getName] ([[$inst getMaster] getName]) [join $nets {, }]"
    }
}
close $file
if {$failures} {
    exit 1
}
