# barreleye_rc: the first buffer of each gated clock branch moved beside its clock gate
# Not in the flow: tried in the second repair round of run 15 and left out, since the moved branches came
# up to 1.2 ns early against the rest of the tree (runs/floorplan.rst). Use with FIX_PREPARE.
# Sourced by route_fix2.tcl (FIX_PREPARE) before its repair; the moved buffers are named
# in fix_moved, so that they are legalized and their nets routed again.
#
# Each of the 131 clock gates (sg13g2_slgcp_1) drives one load, the first sg13g2_buf_16 of its branch, which
# the tree builder places at the centre of the branch's registers. On run 14's routed layout that buffer
# stood 24 to 860 um from its gate, and the gate, the weakest driver in the tree, drove the wire: at slow its
# output slew was 0.52 ns at the median and up to 2.15 ns (75 gates over 0.4 ns), and the latest registers
# of the core were all behind such gates, the latest three 1.2 ns behind the ingress map gate, whose buffer
# stood 860 um away (runs/floorplan.rst, run 15). With the buffer beside the gate, the gate drives a few
# microns and the sg13g2_buf_16 drives the wire to its branch.

set clock_gate_buffer_distance 30.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $gclk} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        puts "report: clock gate [$inst getName] drives [llength $loads] loads, left as it is"
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] gx gy
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $gx) + abs($by - $gy)) / double($dbu)}]
    if {$distance <= $clock_gate_buffer_distance} {
        continue
    }
    $buffer setLocation [expr {$gx + [[$inst getMaster] getWidth]}] $gy
    lappend fix_moved [$buffer getName]
    incr moved_buffers
    puts [format "report: %s moved %.0f um to its clock gate %s" [$buffer getName] $distance [$inst getName]]
}
puts "report: $moved_buffers first buffers of gated branches moved beside their clock gates"
