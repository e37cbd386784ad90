# barreleye_rc repair round on the routed database, rerouted from a whole global route
# FIX_SOURCE names the routed database, whose SPEF an extraction stage wrote beside it; FIX_DRC names the
# detailed router's report of that database (default reports/FIX_SOURCE/drc.rpt); FIX_STAGE names the
# database saved. FIX_SETUP_SEQUENCE and FIX_SETUP_SHARE give the setup repair's moves and the share of the
# violating endpoints it works on (default sizeup,swap and 20%). The flow runs three rounds: the first from
# the antenna stage's 5_route (with its route_extract SPEF and reports/route_drc.rpt) to 5_4_fix, the second
# from 5_4_fix to 5_5_fix, both by sizing and pin swaps on a fifth of the endpoints, and the third, after
# the antenna stage's two rounds, from 5_7_antenna to 5_8_fix with buffering on every violating endpoint
# (run 18's two rounds left single-drive gates on long nets that sizing cannot speed up).
#
# A round repairs slew, capacitance, setup (sizing and pin swaps) and hold on the routed layout's own
# extraction, legalizes only the cells it adds or resizes, and routes again the nets it changes and those
# the source left with violations. Those nets lose their wires before and after a whole global route, which
# gives every net its guides, and the detailed router keeps every other wire. Up to run 15 the flow repaired
# in a stage that timed the nets it changed on their old parasitics and the nets it created on none, and
# then rerouted incrementally, which stalled the detailed router at the north-west corner of lane 3's SRAM
# (206 violations after 9 iterations, 322 after its antenna round); this round, run 15's second, took its
# 737 nets to zero violations in five iterations (runs/floorplan.rst, run 15).
#
# The touched nets are routed globally by reroute.tcl, with no congestion iterations and the macros closed
# below Metal5 (its header gives the reasons).

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/reroute.tcl
source flow/barreleye_rc/parasitics.tcl
set_thread_count 14

foreach {variable name} {fix_source FIX_SOURCE fix_stage FIX_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
    set $variable $::env($name)
}
set fix_drc $build_dir/reports/$fix_source/drc.rpt
if {[info exists ::env(FIX_DRC)] && $::env(FIX_DRC) ne ""} {
    set fix_drc $::env(FIX_DRC)
}
set reports $build_dir/reports/$fix_stage
file mkdir $reports

# Open the routed design and read its parasitics
# Each corner reads the extraction with its own capacitance factor (parasitics.tcl), as
# sign-off times its corners: up to run 17 the rounds read the nominal extraction at every corner, and the
# final layout timed -0.297 ns in the flow against -0.615 ns at sign-off's slow corner.
set ::clock_tree_built 1
open_stage $build_dir/$fix_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
read_corner_parasitics $build_dir/$fix_source.spef
report_timing_summary $reports/timing_start.txt

# Record each cell's master and the net on each of its pins before any change
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
}

# Take the fill out for legalization
remove_fillers

# Split clock buffers over the library's fanout limit
# The cell library limits fanout to 8, and the clock tree builder left clkbuf_0_u_result.output_clk with 16
# loads on run 14. Such a buffer gets a twin of its own master on the same input, placed at the centre of
# the half of its loads that lies further along the wider side of their spread, and that half moves to it.
# Each half then drives about half the load from the same input, so the arrival of both halves moves by
# the difference in one buffer's delay only.
set split 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match clkbuf_* [$inst getName]] || [$master isBlock]} {
        continue
    }
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set ordered [lsort -command [list apply {{axis a b} {
        set pa [lindex [[$a getInst] getLocation] $axis]
        set pb [lindex [[$b getInst] getLocation] $axis]
        expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
    }} $axis] $loads]
    set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach iterm $half {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name [$inst getName]_split
    set twin [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [[$output getNet] getName]_split]
    $net setSigType CLOCK
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$output getMTerm] getName]] connect $net
    foreach iterm $half {
        $iterm disconnect
        $iterm connect $net
    }
    $twin setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $twin setPlacementStatus PLACED
    puts "report: clock buffer $name added beside [$inst getName], [llength $half] of [llength $loads] loads moved"
    incr split
}
puts "report: $split clock buffers split"

# Cells moved without a change of master or pins
# None in the flow; a trial that moves cells names them here, so that they are legalized and routed again.
set fix_moved {}

# Time the nets of moved and new cells on estimates, every other net on its extracted parasitics
# A net keeps the parasitics it was read with when its cells move, and a net that repair creates gets none
# (run 14; and in this round's first try the 123 moved buffers left every clock arrival as before). So the
# session estimates every net from the placement, which also makes repair estimate each net it changes or
# creates, and then reads the extracted parasitics again for every net but those of the cells moved or added
# above (spef_filter.py).
set estimated {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [pin_nets $inst]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [lindex [dict get $before $name] 1] eq $pins && [lsearch -exact $fix_moved $name] < 0} {
        continue
    }
    dict for {pin net} $pins {
        if {$net ne "" && [[$block findNet $net] getSigType] ni {POWER GROUND}} {
            dict set estimated $net 1
        }
    }
}
set file [open $reports/estimated_nets.txt w]
puts $file [join [dict keys $estimated] "\n"]
close $file
puts "report: [dict size $estimated] nets of moved or new cells timed on placement estimates"
estimate_parasitics -placement
if {[dict size $estimated] > 0} {
    read_corner_parasitics $build_dir/$fix_source.spef $reports/estimated_nets.txt
} else {
    read_corner_parasitics $build_dir/$fix_source.spef
}
report_timing_summary $reports/timing_moved.txt

# Repair slew, capacitance, setup and hold on the extracted parasitics
# The order and settings are the repair stage's: slew and capacitance first, then setup with the round's
# moves on its share of the violating endpoints, then hold, which keeps the setup slack it finds.
repair_design -slew_margin 5 -cap_margin 5
report_timing_summary $reports/timing_design.txt
set setup_sequence "sizeup,swap"
set setup_share 20
if {[info exists ::env(FIX_SETUP_SEQUENCE)] && $::env(FIX_SETUP_SEQUENCE) ne ""} {
    set setup_sequence $::env(FIX_SETUP_SEQUENCE)
}
if {[info exists ::env(FIX_SETUP_SHARE)] && $::env(FIX_SETUP_SHARE) ne ""} {
    set setup_share $::env(FIX_SETUP_SHARE)
}
puts "report: setup repair with $setup_sequence on $setup_share% of the violating endpoints"
repair_timing -setup -sequence $setup_sequence -repair_tns $setup_share
report_timing_summary $reports/timing_setup.txt
repair_timing -hold -hold_margin 0.05
report_timing_summary $reports/timing_hold.txt

# Find what changed
# New, resized and moved cells may move in legalization, so all their nets are routed again. A cell with the same
# master whose pins changed nets stays where it is, and only the nets on those pins, old and new, are routed
# again.
set changed {}
set changed_names {}
set touched {}
set swapped 0
proc touch_net {name} {
    global block touched
    if {$name eq ""} {
        return
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [pin_nets $inst]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] ||
        [lsearch -exact $fix_moved $name] >= 0} {
        lappend changed $inst
        dict set changed_names $name 1
        dict for {pin net} $pins {
            touch_net $net
        }
        continue
    }
    set old_pins [lindex [dict get $before $name] 1]
    set moved_pin 0
    dict for {pin net} $pins {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        if {$net ne $old_net} {
            touch_net $net
            touch_net $old_net
            set moved_pin 1
        }
    }
    incr swapped $moved_pin
}
puts "report: [llength $changed] cells added or resized, $swapped others with pins on other nets"
set file [open $reports/changed_cells.txt w]
foreach inst $changed {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

# Legalize the new and resized cells only
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $changed_names [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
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

# Add the nets that the source database left with violations
set report $fix_drc
if {![file exists $report]} {
    error "$report not found"
}
set file [open $report]
set names {}
foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
    }
}
close $file
set violating 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of $report is not in the design"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set touched $name $net
        incr violating
    }
}
puts "report: $violating nets with violations left by $fix_source"

# Route the touched nets again from a whole global route
# Their wires are taken out before and after it; the detailed router keeps every other wire.
reroute_globally [dict values $touched]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
puts "report: [dict size $touched] nets routed again"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set reroute_iterations 8
if {[info exists ::env(REROUTE_ITERATIONS)]} {
    set reroute_iterations $::env(REROUTE_ITERATIONS)
}
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $reroute_iterations -verbose 1

# Antennas are counted, not repaired, in the round
# The diodes' rerouting fails after a whole global route: on the first run of this round the router took
# the rerouted nets to zero violations in 5 iterations, then repair_antennas found 12 nets over a rule,
# and the detailed router stopped on DRT-0352 (input route guides are congested) after its diodes, which
# lost the session. So the round reports the nets over a rule, and the antenna stage after the second
# round (route_antenna_fix.tcl) puts diodes on them in a session of its own.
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
save_stage $fix_stage
