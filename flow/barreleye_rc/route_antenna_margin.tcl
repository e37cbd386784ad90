# barreleye_rc antenna diodes on the nets within a margin of an antenna rule
#
# The kit's rules measured on the GDS (scripts/antenna/check_antenna_gds.sh) read some nets a little higher
# than check_antennas does. On run 22's final layout the GDS check found two gates over Ant.b on Metal4, at
# ratios 200.5 and 200.4 against 200, whose nets check_antennas read at 199.92 (net26480 at _54614_/A2) and
# 198.0 (g_lane[5].u_lane.u_popcount.group_count[12] at a register's SCD): 0.3% and 1.2% below what the GDS
# gives. The antenna rounds before this one (route_antenna_fix.tcl) take only the nets that check_antennas
# finds over a rule, so they leave such nets alone.
#
# This round takes every gate pin whose ratio in check_antennas -verbose stands at or above (100 -
# ANTENNA_MARGIN)% of its rule as over it, puts an sg13g2_antennanp beside it, legalizes the diodes with every
# other cell locked and routes their nets again from a whole global route, as route_antenna_fix.tcl does; it
# also gives a diode to any gate at a memory that a repair left without one (macro_diodes.tcl). On run 22's
# final layout a margin of 2.5% took 14 nets. At its end it counts the nets over a rule and those still within
# the margin. The diode placement, legalization and rerouting repeat route_antenna_fix.tcl's, which stays as
# it is, since it is an input of every earlier antenna round's stamp.
#
# ANTENNA_SOURCE and ANTENNA_STAGE name the stages as for route_antenna_fix.tcl; ANTENNA_MARGIN is the margin
# in percent of each rule.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/macro_diodes.tcl
set_thread_count 14

foreach {variable name} {antenna_source ANTENNA_SOURCE antenna_stage ANTENNA_STAGE antenna_margin ANTENNA_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
if {![string is double -strict $antenna_margin] || $antenna_margin < 0 || $antenna_margin >= 100} {
    error "ANTENNA_MARGIN must be a percentage from 0 to below 100, not $antenna_margin"
}
set reports $build_dir/reports/$antenna_stage
file mkdir $reports

# Gate pins within the margin of a rule, from a report of check_antennas -verbose
# The report gives each net ("Net: NAME"), each of its gate pins ("Pin: INST/PIN (MASTER)"), and for each
# layer pairs of a ratio line and a "Required ratio: R (KIND)" line; a required ratio of 0 is no rule.
# Returns a dictionary from net name to a list of {instance pin} pairs, and sets the caller's variable named
# by RATIOS_NAME to the number of ratios read against a rule and WORST_NAME to the largest share of a rule.
proc antenna_pins_within {report margin ratios_name worst_name} {
    upvar $ratios_name ratios $worst_name worst
    set ratios 0
    set worst 0.0
    set pins {}
    set net_name ""
    set pin ""
    set value ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net: (\S+)} $line match name]} {
            set net_name $name
            set pin ""
            set value ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line match inst_name pin_name]} {
            if {$net_name eq ""} {
                error "antenna report: pin $inst_name/$pin_name before any net"
            }
            set pin [list $inst_name $pin_name]
            set value ""
        } elseif {[regexp {area ratio:\s+(\S+)} $line match number]} {
            if {$pin eq ""} {
                error "antenna report: a ratio before any pin: $line"
            }
            set value $number
        } elseif {[regexp {Required ratio:\s+(\S+)} $line match required]} {
            if {$value eq ""} {
                error "antenna report: a required ratio with no ratio before it: $line"
            }
            if {$required > 0} {
                incr ratios
                set share [expr {$value / $required}]
                if {$share > $worst} {
                    set worst $share
                }
                if {$share >= 1.0 - $margin / 100.0} {
                    dict lappend pins $net_name $pin
                }
            }
            set value ""
        } elseif {[regexp {ratio} $line]} {
            error "antenna report: line not read: $line"
        }
    }
    close $file
    if {$ratios == 0} {
        error "antenna report: no ratio against a rule read from $report"
    }
    return $pins
}

# Open the source layout
set ::clock_tree_built 1
open_stage $build_dir/$antenna_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Find the gate pins within the margin
set antenna_nets [check_antennas -report_file $reports/antennas_before.txt]
puts "report: $antenna_nets nets over an antenna rule at the start of the stage"
check_antennas -verbose -report_file $reports/antennas_verbose_before.txt
set pins [antenna_pins_within $reports/antennas_verbose_before.txt $antenna_margin ratios worst]
puts "report: $ratios ratios against a rule read, the largest [format %.4f $worst] of its rule"
puts "report: [dict size $pins] nets with a gate pin within $antenna_margin% of a rule at the start of the stage"
if {[dict size $pins] < $antenna_nets} {
    error "antenna report: [dict size $pins] nets within the margin read, $antenna_nets nets over a rule"
}

# Put a diode beside each pin within the margin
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
        puts "report: diode beside $inst_name/$pin_name on [$net getName]"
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
check_antennas -verbose -report_file $reports/antennas_verbose.txt
set pins [antenna_pins_within $reports/antennas_verbose.txt $antenna_margin ratios worst]
puts "report: [dict size $pins] nets with a gate pin within $antenna_margin% of a rule at the end of the stage,\
    the largest [format %.4f $worst] of its rule"
dict for {name entries} $pins {
    puts "report: within the margin at the end: $name at [join [lsort -unique $entries] {, }]"
}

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
