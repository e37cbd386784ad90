# barreleye_rc capacitance and slew on the routed database: a stronger driver, or a buffer part-way, on each
# net near its limit
# ELECTRICAL_SOURCE names the routed database, whose SPEF an extraction stage wrote beside it;
# ELECTRICAL_STAGE names the database saved. ELECTRICAL_THREADS sets the thread count (default setup.tcl's).
# Not in the flow's chain (Makefile, make antenna3 for trials); runs/floorplan.rst, run 21, gives the record.
#
# The repair rounds (route_fix.tcl) run repair_design on the extraction, but it judges a net by its extracted
# capacitance and buffers it along its own Steiner estimate. A net that the router took round a macro is
# much longer than that estimate, so repair finds no buffer that it needs and the net stays over its limit:
# on run 19's final layout with its extraction, repair_design with 20% margin found 175 nets over the
# margin, buffered 45 of them and left 14 over the limit at slow (a trial session, not a flow stage).
# g_lane[3].u_lane.g_quarter[0].word[56] is the worst case: its pins lie within 420 um of each other, and
# the last antenna round guided it 440 um round lane 3's SRAM, so it reached 395 fF at slow against 300 fF
# and a slew of 2.5 ns at its far pins. Most of the nets near their limit are driven by cells of drive 1
# (SRAM read-data registers, buffers and inverters of the placement's repair), whose Liberty limit is
# 300 fF against 600 fF at drive 2.
#
# This stage reads the drivers at or over cap_share of their capacitance limit and the pins over their slew
# limit at the slow corner, on the extraction. A driver whose library has a stronger master of the same
# function with a limit that covers the net takes it. Any other net whose farthest pin lies more than
# split_distance from its driver gets an sg13g2_buf_4 half-way to that pin, outside every macro, and the
# loads nearer the buffer than the driver move to it; a shorter one is only routed again. Hold is then
# repaired on estimates of the changed nets, the new and resized cells are legalized alone, and the nets on
# the pins that changed are routed again from a whole global route. Antennas are counted here and repaired
# by the antenna stages after this one.
#
# Record on run 19's final layout (runs/floorplan.rst, run 21):
# - The first form of the stage (no hold repair; every net of a resized cell routed again), in a scratch
#   folder with one antenna round after it: 101 nets at or over 85% and one pin over its slew limit, 102
#   drivers resized, no buffer; 377 nets routed again, 101 router violations left after 8 iterations and 16
#   nets over an antenna rule, then 7 violations and 6 nets after the antenna round. Sign-off met every slew
#   and capacitance item; setup -0.323 ns at slow, hold -0.023 ns at fast on the resized
#   u_engine.debug_state[4] into its scan neighbour's SCD. A second antenna round took the 6 nets and 7
#   violations to none: routing clean, every slew and capacitance item met, setup -0.308 ns, hold -0.012 ns
#   on the same path. The hold stage (route_hold.tcl) then met hold everywhere (+0.058 ns), with setup as
#   before and one net over an antenna rule.
# - This form, run 21 by make with two antenna rounds: the timer read -0.144 and -0.203 ns of hold at slow
#   and fast on the estimates before repair, while the first form's layout read -0.023 ns in sign-off: the
#   estimate of a resized register's output is far shorter than its routed wire. repair_timing put 17 delay
#   cells there. The router left 463 violations after the stage and 202 after both antenna rounds, in one
#   band where the read-data nets cross the spine, mostly at x = 850 to 950 um, y = 1,430 to 1,488 um
#   (beside lane 4's SRAM); sign-off met every slew and capacitance
#   item, setup -0.265 ns at slow, but found 107 shorts, 3 nets over an antenna rule and hold -0.031 ns.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/parasitics.tcl
if {[info exists ::env(ELECTRICAL_THREADS)] && $::env(ELECTRICAL_THREADS) ne ""} {
    set threads $::env(ELECTRICAL_THREADS)
}
set_thread_count $threads

foreach {variable name} {electrical_source ELECTRICAL_SOURCE electrical_stage ELECTRICAL_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
set reports $build_dir/reports/$electrical_stage
file mkdir $reports

# Settings
# cap_share: drivers at or over this share of their capacitance limit at slow are treated, which leaves 15%
# for the growth that the antenna stage's rerouting gives a net.
# split_distance: a net whose farthest pin is nearer its driver than this is routed again, not split.
set cap_share 0.85
set split_distance 80.0
set split_cell sg13g2_buf_4
set macro_clearance 8.0

# Open the routed design and read its parasitics at each corner's capacitance
set ::clock_tree_built 1
open_stage $build_dir/$electrical_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $build_dir/$electrical_source.spef
read_corner_parasitics $spef
report_timing_summary $reports/timing_start.txt

# Pins over a limit at slow, from the timer's report: name, limit, value
proc pins_over {check file} {
    sta::redirect_file_begin $file
    report_check_types $check -violators -scene $::setup_corner -digits 5
    sta::redirect_file_end
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line match pin limit value]} {
            lappend found [list $pin $limit $value]
        }
    }
    close $channel
    return $found
}

# The driving cell pin of the net on a pin that the timer names (INSTANCE/PIN; the database escapes brackets)
# A net driven by a port or a macro is listed and left as it is.
proc driver_of {pin_name} {
    global block
    set slash [string last / $pin_name]
    if {$slash < 0} {
        puts "report: $pin_name is a port, left as it is"
        return ""
    }
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "cell $inst_name of $pin_name is not in the database"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin $pin_name is not in the database or has no net"
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            if {[[[$other getInst] getMaster] isBlock]} {
                puts "report: [[$iterm getNet] getName] is driven by a macro, left as it is"
                return ""
            }
            return $other
        }
    }
    puts "report: [[$iterm getNet] getName] has no driving cell pin, left as it is"
    return ""
}

# Record each cell's master, place and the net on each of its pins before any change
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}
set before {}
set location {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
    dict set location [$inst getName] [$inst getLocation]
}

# Find the nets to treat
# The cells' limits are Liberty's (300 fF for a drive of 1, twice that for each doubling). The nets at or over
# cap_share of a limit are those over it with the slow corner's wire capacitance divided by cap_share; the
# extraction is then read again at the corner's own factor.
set slow_scale [dict get $corner_cap_scale $setup_corner]
dict set corner_cap_scale $setup_corner [expr {$slow_scale / $cap_share}]
read_corner_parasitics $spef
set over_cap [pins_over -max_capacitance $reports/capacitance_start.txt]
dict set corner_cap_scale $setup_corner $slow_scale
read_corner_parasitics $spef
set treat [dict create]
set cap_of [dict create]
foreach entry $over_cap {
    lassign $entry pin limit value
    set driver [driver_of $pin]
    if {$driver ne ""} {
        dict set treat [[$driver getNet] getName] $driver
        dict set cap_of [[$driver getNet] getName] $value
    }
}
puts "report: [dict size $treat] nets at or over [expr {round($cap_share * 100)}]% of their capacitance limit at slow"
set slew_nets 0
foreach entry [pins_over -max_slew $reports/slew_start.txt] {
    lassign $entry pin limit value
    set driver [driver_of $pin]
    if {$driver eq ""} {
        continue
    }
    set name [[$driver getNet] getName]
    if {![dict exists $treat $name]} {
        dict set treat $name $driver
        incr slew_nets
    }
}
puts "report: $slew_nets more nets with a pin over its slew limit at slow"

# Clock nets are left to the clock stages
foreach name [dict keys $treat] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [string match clk* [[[dict get $treat $name] getInst] getName]]} {
        puts "report: $name is a clock net, left as it is"
        set treat [dict remove $treat $name]
    }
}

# A stronger driver of the same function where the library has one
# The drive strength is the master's last number; each doubling doubles Liberty's capacitance limit (0.3 pF
# at a drive of 1). The smallest stronger master whose limit covers the capacitance found with cap_share's
# margin is taken.
proc stronger_master {master cap} {
    if {![regexp {^(.*_)(\d+)$} $master match stem drive]} {
        return ""
    }
    foreach factor {2 4 8} {
        set candidate [[ord::get_db] findMaster $stem[expr {$drive * $factor}]]
        if {$candidate ne "NULL" && 0.3 * $drive * $factor >= $cap} {
            return $candidate
        }
    }
    return ""
}
set resized 0
dict for {name driver} $treat {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set cap [expr {[dict exists $cap_of $name] ? [dict get $cap_of $name] : 0.0}]
    set stronger [stronger_master $master $cap]
    if {$stronger ne ""} {
        $inst swapMaster $stronger
        puts [format "report: %s: %s resized from %s to %s (%.0f fF with the margin)" $name [$inst getName] \
            $master [$stronger getName] [expr {$cap * 1000}]]
        set treat [dict remove $treat $name]
        incr resized
    }
}
puts "report: $resized drivers resized"

# Macro outlines, widened by macro_clearance
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set c [expr {round($macro_clearance * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] \
            [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
    }
}
proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Split or mark each net
remove_fillers
set reroute_names {}
set split_names {}
set serial 0
set cell_master [[ord::get_db] findMaster $split_cell]
dict for {name driver} $treat {
    set net [$block findNet $name]
    lassign [$driver getAvgXY] ok dx dy
    set origin [list $dx $dy]
    set far ""
    set far_distance 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        lappend loads $iterm
        lassign [$iterm getAvgXY] ok x y
        set d [distance $origin [list $x $y]]
        if {$d > $far_distance} {
            set far_distance $d
            set far [list $x $y]
        }
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {$far eq "" || $far_distance < $split_distance * $dbu} {
        lappend reroute_names $name
        puts [format "report: %s: routed again, %d loads within %.0f um of %s" $name [llength $loads] \
            [expr {double($far_distance) / $dbu}] $driver_name]
        continue
    }
    # Half-way to the farthest pin, moved back towards the driver until clear of the macros
    set placed ""
    foreach share {0.5 0.45 0.4 0.35 0.3 0.25 0.2 0.15 0.1 0.55 0.6 0.65 0.7} {
        set x [expr {round($dx + $share * ([lindex $far 0] - $dx))}]
        set y [expr {round($dy + $share * ([lindex $far 1] - $dy))}]
        if {![in_macro $x $y]} {
            set placed [list $x $y]
            break
        }
    }
    if {$placed eq ""} {
        lappend reroute_names $name
        puts "report: $name: no place clear of the macros between $driver_name and its farthest pin, routed again"
        continue
    }
    set moved {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        if {[distance $placed [list $x $y]] < [distance $origin [list $x $y]]} {
            lappend moved $iterm
        }
    }
    set cell [odb::dbInst_create $block $cell_master electrical_$serial]
    set out [odb::dbNet_create $block electrical_net_$serial]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $out
    }
    $cell setLocation [expr {[lindex $placed 0] - [$cell_master getWidth] / 2}] [lindex $placed 1]
    $cell setPlacementStatus PLACED
    lappend split_names $name [$out getName]
    puts [format "report: %s: %d of %d loads moved to electrical_%d (%s) at %.0f,%.0f um, farthest pin %.0f um from %s" \
        $name [llength $moved] [llength $loads] $serial $split_cell [expr {double([lindex $placed 0]) / $dbu}] \
        [expr {double([lindex $placed 1]) / $dbu}] [expr {double($far_distance) / $dbu}] $driver_name]
    incr serial
}
puts "report: $serial buffers added, [llength $reroute_names] nets to route again unchanged"

# Hold after the change
# A resized register's output is faster, and its scan neighbour's hold can go: on run 19's final layout the
# first trial of this stage took u_engine.debug_state[4] to sg13g2_sdfrbpq_2 and sign-off then found -0.023 ns
# of hold at fast into u_selector.slot[1]/SCD. The nets on the changed pins are timed on estimates, every
# other net on the extraction, and hold is repaired with hold_margin, as in the hold stage.
proc pin_box {master pin} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        return ""
    }
    set box [$mterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Nets on the pins that changed: every pin of a new or moved cell, the pins of a resized cell whose shapes
# differ between its old and new master, and a pin now on another net (old net and new)
proc changed_pin_nets {} {
    global block before location
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set pins [pin_nets $inst]
        if {![dict exists $before $name] || [$inst getLocation] ne [dict get $location $name]} {
            dict for {pin net} $pins {
                if {$net ne ""} {
                    dict set nets $net 1
                }
            }
            continue
        }
        lassign [dict get $before $name] old_master old_pins
        set resized [expr {$old_master ne [[$inst getMaster] getName]}]
        dict for {pin net} $pins {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            if {$net ne $old_net || ($resized && [pin_box [$inst getMaster] $pin] ne
                [pin_box [[ord::get_db] findMaster $old_master] $pin])} {
                foreach name [list $net $old_net] {
                    if {$name ne ""} {
                        dict set nets $name 1
                    }
                }
            }
        }
    }
    return $nets
}
# The list of nets to time on estimates leaves out the clock nets: a resized register that moves a few
# microns changes its clock net by a stub, while the estimate of a whole clock net moves the arrival at every
# register on it. Leaving them out did not change the hold that run 21 read before repair (see the header).
proc write_estimated {file nets} {
    global block
    set channel [open $file w]
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            puts $channel $name
        }
    }
    close $channel
}
set hold_margin 0.05
write_estimated $reports/estimated_nets_hold.txt [changed_pin_nets]
estimate_parasitics -placement
read_corner_parasitics $spef $reports/estimated_nets_hold.txt
report_timing_summary $reports/timing_changed.txt
repair_timing -hold -hold_margin $hold_margin
report_timing_summary $reports/timing_hold.txt

# Legalize the new and resized cells only
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}
set file [open $reports/changed_cells.txt w]
foreach inst $changed {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $changed_names [$inst getName]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets to route again
# The nets on the pins that changed (changed_pin_nets): sg13g2_sdfrbpq_2 has the inputs of sg13g2_sdfrbpq_1
# where they were and its output elsewhere, so a resized register that keeps its place keeps its clock, data
# and scan wires.
set touched [changed_pin_nets]
set kept_place 0
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $location $name] && [$inst getLocation] eq [dict get $location $name]} {
        incr kept_place
    }
}
puts "report: [llength $changed] cells added or resized, $kept_place resized cells kept their place"
foreach name [concat $reroute_names $split_names] {
    dict set touched $name 1
}

# Time the touched nets on estimates, every other net on the extraction
write_estimated $reports/estimated_nets.txt $touched
estimate_parasitics -placement
dict set corner_cap_scale $setup_corner [expr {$slow_scale / $cap_share}]
read_corner_parasitics $spef $reports/estimated_nets.txt
set left [pins_over -max_capacitance $reports/capacitance_estimated.txt]
dict set corner_cap_scale $setup_corner $slow_scale
read_corner_parasitics $spef $reports/estimated_nets.txt
foreach entry $left {
    puts "report: still at or over [expr {round($cap_share * 100)}]% of the limit on estimates: [join $entry { }]"
}
report_timing_summary $reports/timing_electrical.txt

# Route the touched nets again from a whole global route
set nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
    }
}
puts "report: [llength $nets] nets to route again"
if {[llength $nets]} {
    reroute_globally $nets
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[llength $nets]} {
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 8 -verbose 1
} else {
    close [open $reports/drc.rpt w]
}

# Antennas are counted; the antenna stage after this one repairs them
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
puts "report: $antenna_nets nets over an antenna rule at the end of the stage"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [$net getITermCount] + [$net getBTermCount] >= 2} {
        puts "report: net [$net getName] has no wires"
        incr unrouted
    }
}
puts "report: $unrouted signal nets without wires at the end of the stage"
save_stage $electrical_stage
