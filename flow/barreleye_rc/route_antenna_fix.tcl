# barreleye_rc antenna diodes on the nets that the repair rounds leave over a rule
#
# The repair rounds (route_fix.tcl) reroute their nets from a whole global route and count antennas without
# repairing them: run 15's second round took its nets to zero violations, then repair_antennas found 12
# nets over a rule, and the detailed router stopped after its diodes on DRT-0352 (input route guides are
# congested), since the router's own rerouting of the diodes' nets does not follow a whole global route.
# This stage places the diodes itself, as the ECO stage does: an sg13g2_antennanp beside each gate pin
# over a rule, legalized with every other cell locked, and the nets routed again from a whole global route
# with their old wires taken out before and after it. The ECO on run 15's base took its 2 nets over a rule
# to none this way. The stage also puts a diode beside each gate at a memory that a repair left without one
# (an SRAM input, or a load of an SRAM output: macro_diodes.tcl), since the kit's rules on the GDS count the
# wire inside the SRAM, which check_antennas does not see.
#
# The flow runs the stage twice after the second repair round, each in a session of its own:
# ANTENNA_SOURCE=5_5_fix, ANTENNA_STAGE=5_6_antenna, then ANTENNA_SOURCE=5_6_antenna, ANTENNA_STAGE=
# 5_7_antenna; and twice again after the third (5_8_fix to 5_9_antenna, then 5_10_antenna). In run 17 one
# round took 50 nets to 1, g_lane[2].u_lane.g_quarter[0].word[57], which came out over the rule (ratio 403
# on Metal3) once routed again with its diode. A second round in the same session cannot route globally what the first did not, since
# the global router keeps the nets of a second pass (reroute.tcl) for the rest of the session. A round with no
# net over a rule and no violation left by its source saves its source unchanged.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/macro_diodes.tcl
set_thread_count 14

foreach {variable name} {antenna_source ANTENNA_SOURCE antenna_stage ANTENNA_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
set reports $build_dir/reports/$antenna_stage
file mkdir $reports

# Open the source layout
set ::clock_tree_built 1
open_stage $build_dir/$antenna_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Find the gate pins over a rule
# The report names each net over a rule, each of its gate pins below it, and marks each ratio that breaks a
# rule (VIOLATED) below its pin.
set antenna_nets [check_antennas -report_file $reports/antennas_before.txt]
puts "report: $antenna_nets nets over an antenna rule at the start of the stage"
set pins {}
set net_name ""
set pin ""
set file [open $reports/antennas_before.txt]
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
        dict lappend pins $net_name $pin
    }
}
close $file
if {[dict size $pins] != $antenna_nets} {
    error "antenna report: [dict size $pins] nets with a pin over a rule read, $antenna_nets nets over a rule"
}

# Put a diode beside each pin over a rule
remove_fillers
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
set nets {}
dict for {name entries} $pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "antenna report: net $name is not in the design"
    }
    lappend nets $net
    foreach entry [lsort -unique $entries] {
        lassign $entry inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna report: cell $inst_name is not in the design"
        }
        set cell [odb::dbInst_create $block $diode antenna_diode_${antenna_stage}_[llength $diodes]]
        $cell setOrient R0
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend diodes [$cell getName]
    }
}
puts "report: [llength $diodes] diodes on [llength $nets] nets"

# Put a diode beside each gate at a memory that a repair left without one (macro_diodes.tcl)
set bare [macro_diode_bare $block]
foreach cell [macro_diode_insert $block $bare antenna_diode_${antenna_stage}_memory] {
    lappend diodes [$cell getName]
}
foreach gate $bare {
    set net [lindex $gate 1]
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
}
puts "report: [llength $bare] gates at the memories without a diode beside them: [macro_diode_count $bare]"

# Legalize the diodes only
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes [$inst getName]] < 0} {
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

# Add the nets that the source left with violations
# The detailed router stops after 8 iterations; run 17's first try left 18 shorts on one net in the second
# repair round, which this stage's routing did not touch. Those nets are routed again here with the diodes'
# nets.
set report $build_dir/reports/$antenna_source/drc.rpt
if {![file exists $report]} {
    error "$report not found"
}
set file [open $report]
set violating {}
foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $report is not in the design"
        }
        if {[$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 &&
            [lsearch -exact $violating $net] < 0} {
            lappend violating $net
        }
    }
}
close $file
puts "report: [llength $violating] more nets with violations left by $antenna_source"
set nets [concat $nets $violating]

# Route the nets again from a whole global route
if {[llength $nets]} {
    reroute_globally $nets
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $reports/drc.rpt -droute_end_iter 8 -verbose 1
} else {
    # Nothing to route: the stage's report of violations is empty, as the router's would be
    close [open $reports/drc.rpt w]
}
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
puts "report: $antenna_nets nets over an antenna rule at the end of the stage"

# Count the signal nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [$net getITermCount] + [$net getBTermCount] >= 2} {
        puts "report: net [$net getName] has no wires"
        incr unrouted
    }
}
puts "report: $unrouted signal nets without wires at the end of the stage"
save_stage $antenna_stage
