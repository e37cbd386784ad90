# barreleye_rc scan chains

# Trace a clock pin back to its clock port through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Give an output pin a net if it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Check whether a flop is a synchronizer's first stage
proc first_stage {inst} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops into clock domains
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $root]} {
        error "scan: [$inst getName] is clocked from '$root', not from a scan clock"
    }
    dict lappend domains $root $inst
}

# Order each domain along a serpentine of horizontal bands
# Bands of 25 um balance the run along each band against the zigzag inside it for about 10,000 flops
# on this core. Horizontal bands cross the SRAM strips on Metal5, which runs over them.
set band [expr {round(25.0 * $dbu)}]
set chains {}
dict for {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "scan: no scan flops in $clock"
    }
    set placed {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
        lappend ordered [lindex $entry 2]
    }

    # Cut the order into chains of equal length
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend chains [list $clock [lrange $ordered $first $last]]
    }
}

# Keep synchronizer first stages off the chain ends
# A first stage at the end would drive the scan output port, a second load that the crossing rules forbid.
set fixed {}
foreach chain $chains {
    lassign $chain clock flops
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [first_stage [lindex $flops $end]]} {
        set flops [lreplace $flops [expr {$end - 1}] $end [lindex $flops $end] [lindex $flops [expr {$end - 1}]]]
        incr end -1
    }
    if {[first_stage [lindex $flops end]]} {
        error "scan: chain in $clock ends on a synchronizer first stage"
    }
    lappend fixed [list $clock $flops]
}
set chains $fixed

# Stitch the chains
# Each chain runs from scan_in to scan_out of its index. The RTL ties scan_out low, so the port is taken off
# its tie net first, and the tie goes when nothing else uses it.
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
set channel [open $build_dir/scan_chains.txt.tmp w]
foreach chain $chains {
    lassign $chain clock flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: port scan_in\[$index\] or scan_out\[$index\] missing"
    }
    set previous [$scan_in getNet]
    puts $channel "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
        puts $channel "  [$inst getName]"
    }

    # Move scan_out onto the last flop's output
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads 0
        set ties {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: chain $index in $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
    incr index
}
close $channel
file rename -force $build_dir/scan_chains.txt.tmp $build_dir/scan_chains.txt
