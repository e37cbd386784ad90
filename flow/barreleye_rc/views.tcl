# barreleye_rc hand-off views

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/barreleye_rc/parasitics.tcl

# Find the revision's stage folder
# VIEW_SOURCE selects the revision, so the ECO build gets its views from its own folder.
set source_dir $build_dir
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) ne ""} {
    set source_dir $::env(VIEW_SOURCE)
}
set view_dir $source_dir/views
file mkdir $view_dir
set step $::env(VIEW_STEP)
if {$step ni {abstract spef sdc model check}} {
    error "views: unknown step $step"
}

# Write the abstract
# Every layer that the block uses is blocked over the whole block, TopMetal1 too, so the chip reaches the
# supply straps from TopMetal2 only.
if {$step eq "abstract"} {
    read_db $source_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "views: wrote $view_dir/$design.lef"
}

# Write the parasitics of each corner
# The extraction is nominal; each corner's copy has its capacitances scaled as the flow and sign-off time that
# corner (parasitics.tcl): 1.12 at slow, 1.0 at typical, 0.88 at fast.
if {$step eq "spef"} {
    foreach {name cell_corner sram_corner} $corners {
        write_corner_spef $source_dir/6_final.spef $name $view_dir/${design}_$name.spef
        puts "views: wrote $view_dir/${design}_$name.spef"
    }
}

# Write the constraints of one mode
# Every corner is loaded, so that the port registers chosen as reference pins suit all three.
if {$step eq "sdc"} {
    set mode $::env(VIEW_MODE)
    read_db $source_dir/6_final.odb
    load_corners
    foreach {name cell_corner sram_corner} $corners {
        read_spef -corner $name $view_dir/${design}_$name.spef
    }
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
    puts "views: wrote $view_dir/${design}_$mode.sdc"
}

# Write the timing model of one corner
# Only this corner's Liberty is read. With several corners loaded, the fast model gets the slow corner's
# clock-to-output delays, which hides hold misses at the chip.
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    set found 0
    foreach {name cell_corner sram_corner} $corners {
        if {$name ne $corner} {
            continue
        }
        set found 1
        read_liberty $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $sram_masters {
            read_liberty $sram_dir/lib/${master}_$sram_corner.lib
        }
    }
    if {!$found} {
        error "views: unknown corner $corner"
    }
    read_db $source_dir/6_final.odb

    # Read this corner's parasitics
    read_spef $view_dir/${design}_$corner.spef

    # Drop the input drivers from a copy of the constraints
    # write_timing_model counts the clock port's driving cell into every arc, so the model is written from
    # the functional constraints without set_driving_cell. The copy lives only for this session.
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    set removed [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
    set channel [file tempfile model_sdc ${design}_model.sdc]
    puts -nonewline $channel $text
    close $channel
    puts "views: removed $removed set_driving_cell line(s) for the model"

    # Write the model in functional mode
    set ::clock_tree_built 1
    set ::sdc_mode func
    read_sdc $model_sdc
    file delete $model_sdc
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
    puts "views: wrote $view_dir/${design}_$corner.lib"
}

# Read the views back
# A fresh session reads the views as the chip will, and fails on any difference from the netlist's ports.
if {$step eq "check"} {
    set failures 0
    proc fail {message} {
        puts "views: FAIL $message"
        incr ::failures
    }

    # Read the kit, the abstract, the models and the netlist
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_lef $view_dir/$design.lef
    foreach {name cell_corner sram_corner} $corners {
        if {$name eq $setup_corner} {
            read_liberty $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
            foreach master $sram_masters {
                read_liberty $sram_dir/lib/${master}_$sram_corner.lib
            }
        }
    }
    set corner_names {}
    foreach {name cell_corner sram_corner} $corners {
        lappend corner_names $name
        read_liberty $view_dir/${design}_$name.lib
    }
    read_verilog $view_dir/$design.v
    link_design $design

    # Collect the netlist's ports
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
    puts "views: netlist has [dict size $ports] ports and [llength [$block getInsts]] cells"

    # Check the netlist against the scan chains
    set scan_flops 0
    set fill_cells 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan_flops
        }
        if {[string match sg13g2_fill_* $master]} {
            incr fill_cells
        }
    }
    set chained 0
    set channel [open $view_dir/scan_chains.txt]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "chain"} {
            incr chained [lindex $line 3]
        }
    }
    close $channel
    puts "views: netlist has $scan_flops scan flops, the chains $chained"
    if {$scan_flops != $chained || $scan_flops == 0} {
        fail "netlist has $scan_flops scan flops, scan_chains.txt lists $chained"
    }
    if {$fill_cells} {
        fail "netlist holds $fill_cells fill cells"
    }

    # Check the abstract's pins and layers
    set supply_layer TopMetal1
    set chip_layer TopMetal2
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "abstract has no macro $design"
    } else {
        set signal_pins 0
        set supply_shapes 0
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        incr supply_shapes
                        if {[[$box getTechLayer] getName] ne $supply_layer} {
                            fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                        }
                    }
                }
                continue
            }
            incr signal_pins
            if {![dict exists $ports $name]} {
                fail "abstract pin $name is no port of the netlist"
            } elseif {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
                fail "abstract pin $name is [$mterm getIoType], the port [dict get $ports $name]"
            }
        }
        if {$signal_pins != [dict size $ports]} {
            fail "abstract has $signal_pins signal pins for [dict size $ports] ports"
        }
        if {!$supply_shapes} {
            fail "abstract has no supply pin"
        }
        set blocked {}
        foreach box [$master getObstructions] {
            lappend blocked [[$box getTechLayer] getName]
        }
        if {$chip_layer in $blocked} {
            fail "abstract blocks $chip_layer"
        }
        puts [format "views: abstract %.2f x %.2f um, %d signal pins, %d supply shapes on %s, blocked %s" \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
            $signal_pins $supply_shapes $supply_layer [lsort -unique $blocked]]
    }

    # Check each model's pins and arcs
    # The models list the supply ports as plain inputs without arcs, as write_timing_model writes them.
    set arc_counts {}
    foreach corner $corner_names {
        set library ${design}_$corner
        set cell [get_lib_cells -quiet $library/$design]
        if {$cell eq ""} {
            fail "$library has no cell $design"
            continue
        }
        set found 0
        foreach pin [get_lib_pins $library/$design/*] {
            set name [get_name $pin]
            if {[$pin is_bus] || $name in {VDD VSS}} {
                continue
            }
            incr found
            if {![dict exists $ports $name]} {
                fail "$library pin $name is no port of the netlist"
            } elseif {[get_property $pin direction] ne [dict get $ports $name]} {
                fail "$library pin $name is [get_property $pin direction], the port [dict get $ports $name]"
            }
        }
        if {$found != [dict size $ports]} {
            fail "$library has $found pins for [dict size $ports] ports"
        }
        set roles {}
        foreach arc_set [$cell timing_arc_sets] {
            dict incr roles [$arc_set role]
        }
        set arcs [llength [$cell timing_arc_sets]]
        dict set arc_counts $corner $arcs
        puts "views: $library has $found pins and $arcs arcs ($roles)"
        if {!$arcs} {
            fail "$library has no arcs"
        }
    }
    if {[llength [lsort -unique [dict values $arc_counts]]] > 1} {
        fail "the models have different arc counts: $arc_counts"
    }

    # Check that the corners' delays are in order
    # A model written with another corner loaded shows here, since its clock-to-output delays are that corner's.
    set pattern {timing_type : rising_edge;\s*cell_rise\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)}
    set outputs {}
    foreach corner $corner_names {
        set channel [open $view_dir/${design}_$corner.lib]
        set text [read $channel]
        close $channel
        foreach chunk [lrange [split [string map [list {pin("} "\x01"] $text] "\x01"] 1 end] {
            if {[regexp $pattern $chunk -> delay]} {
                dict set outputs [lindex [split $chunk {"}] 0] $corner $delay
            }
        }
    }
    set ranges {}
    set misordered {}
    dict for {name delays} $outputs {
        set previous ""
        foreach corner $corner_names {
            if {![dict exists $delays $corner]} {
                fail "${design}_$corner has no clock-to-output arc at $name"
                break
            }
            set delay [dict get $delays $corner]
            dict lappend ranges $corner $delay
            if {$previous ne "" && $delay >= $previous} {
                lappend misordered $name
            }
            set previous $delay
        }
    }
    foreach corner $corner_names {
        if {[dict exists $ranges $corner]} {
            set delays [lsort -real [dict get $ranges $corner]]
            puts "views: clock-to-output at $corner from [lindex $delays 0] to [lindex $delays end] ns over [llength $delays] outputs"
        }
    }
    if {![dict size $outputs]} {
        fail "the models have no clock-to-output arc"
    }
    if {[llength $misordered]} {
        fail "[llength $misordered] clock-to-output delays do not fall from [join $corner_names { to }], first at [lindex $misordered 0]"
    }

    # Check each corner's parasitics against the typical copy
    # The first 100 nets' totals must stand to the typical corner's as the corners' factors do.
    proc net_totals {file} {
        set totals {}
        set channel [open $file]
        while {[gets $channel line] >= 0 && [llength $totals] < 100} {
            if {[string match "*D_NET *" $line]} {
                lappend totals [lindex $line 2]
            }
        }
        close $channel
        return $totals
    }
    set typical [net_totals $view_dir/${design}_typ.spef]
    foreach corner $corner_names {
        set totals [net_totals $view_dir/${design}_$corner.spef]
        set factor [dict get $corner_cap_scale $corner]
        if {[llength $totals] != 100 || [llength $typical] != 100} {
            fail "${design}_$corner.spef has [llength $totals] nets among its first, typical [llength $typical]"
            continue
        }
        set worst 0.0
        foreach value $totals base $typical {
            if {$base > 0} {
                set worst [expr {max($worst, abs($value / ($base * [dict get $corner_cap_scale typ]) - $factor))}]
            }
        }
        puts [format "views: %s.spef, net totals within %.4f of %.2f times the typical copy's" ${design}_$corner $worst $factor]
        if {$worst > 0.001} {
            fail "${design}_$corner.spef is not the typical copy times $factor"
        }
    }

    # Read each mode's constraints on the netlist
    # A name that matches nothing is only a warning in the timer, so the session's messages are searched.
    foreach mode {func shift} {
        utl::redirectStringBegin
        set status [catch {read_sdc $view_dir/${design}_$mode.sdc} message]
        set output [utl::redirectStringEnd]
        set warnings [regexp -all -line {^\[WARNING STA} $output]
        if {$status} {
            fail "${design}_$mode.sdc does not read: $message"
        } elseif {$warnings} {
            fail "${design}_$mode.sdc gives $warnings warnings: [lindex [split $output "\n"] 0]"
        }
        puts "views: ${design}_$mode.sdc read, [llength [all_clocks]] clocks"
    }

    if {$failures} {
        error "views: $failures check(s) failed"
    }
    puts "views: PASS"
}
