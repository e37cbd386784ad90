# barreleye_rc protection-reserve ECO

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
set_thread_count $threads
set base_dir build/$design
# A trial may name another routed base
if {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne ""} {
    set base_dir $::env(ECO_BASE)
}
set eco_start [clock seconds]

source flow/barreleye_rc/eco_route.tcl
# A patch cell's output that drives more than this (pF) after sizing is buffered (repair_patch)
set eco_buffer_cap 0.06

# Open the routed base
set ::clock_tree_built 1
open_stage $base_dir/6_final.odb free
set block [ord::get_db_block]
set base_names [dict create]
foreach inst [$block getInsts] {
    dict set base_names [$inst getName] 1
}
eco_step "opened $base_dir/6_final.odb"

# Work out the patch
# The patch compares the base with the revised netlist by register names, builds only the changed logic,
# and picks clock leaves and scan chain places for the new flops.
write_connectivity $build_dir/eco_base.txt
exec python3 flow/barreleye_rc/eco_patch.py \
    --base $build_dir/eco_base.txt \
    --revised $build_dir/eco_revised.txt \
    --liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --dont-use $dont_use_cells \
    --chains $base_dir/scan_chains.txt \
    --chains-out $build_dir/scan_chains.txt \
    --work $build_dir/eco \
    --out $build_dir/eco/patch.txt >@ stdout 2>@ stderr
eco_step "patch written"

# Take the fill out for the new cells
remove_fillers

# Apply the patch
# Records are split on single spaces, since the database escapes brackets in names with backslashes that a
# Tcl list would read.
set channel [open $build_dir/eco/patch.txt]
set records [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set touched {}
set new_nets [dict create]
foreach record $records {
    set fields [split $record " "]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
            dict set new_nets [lindex $fields 1] 1
        }
        cell {
            lassign $fields kind name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient R0
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        connect {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco: cannot connect $name/$pin to $net_name"
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched $net
        }
        port {
            lassign $fields kind name net_name
            set bterm [$block findBTerm $name]
            lappend touched [$bterm getNet]
            $bterm disconnect
            $bterm connect [$block findNet $net_name]
            lappend touched [$block findNet $net_name]
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend touched $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
global_connect

# Drop nets that the patch left without pins
set kept {}
foreach net [lsort -unique $touched] {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend kept $net
    }
}
set touched $kept
eco_step "patch applied"

# Repair slew, capacitance and fanout on the new nets and on the base nets that gained loads
# The other base nets are marked dont-touch for the repair, so that buffers go only on nets of the patch.
# Base cells stay free, since a new net that loads one (a scan input) could not be buffered otherwise.
# On run 12 the base net of the protection flag (the header echo register) was held too, and with its
# new loads in all eight lanes it had a slew of 6.6 ns and missed setup by 5.9 ns at slow.
set patched [dict create]
foreach net $touched {
    dict set patched [$net getName] 1
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && ![dict exists $patched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set base_masters [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_names [$inst getName]]} {
        dict set base_masters [$inst getName] [$inst getMaster]
    }
}
estimate_parasitics -placement
repair_design
foreach object $held {
    $object setDoNotTouch 0
}

# Undo the resizing of base cells
# A base cell keeps its place, and a larger master overlaps its neighbours (DPL-0033 on run 14, where
# repair_design sized up two base gates). Their nets keep the buffers that repair inserted.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_masters $name] && [dict get $base_masters $name] ne [$inst getMaster]} {
        puts "eco: [$inst getName] kept at [[dict get $base_masters $name] getName], not [[$inst getMaster] getName]"
        $inst swapMaster [dict get $base_masters $name]
    }
}

# Place the new cells
set new_insts [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        dict set new_insts [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
}
set touched [lsort -unique $touched]
place_new $new_insts
eco_step "[dict size $new_insts] new cells placed, [llength $touched] nets touched"

# Repair the patch on its legal places
# The repair above sees the cells where the patch put them, before legalization, and repairs no timing. On
# run 15's base the revision's sign-off read -7.760 ns at slow on the threshold register's write path, where
# a patch gate (eco_cell_24, sg13g2_nor4_1) drove 94 fF at 2.45 ns of slew and two patch nets (eco_109 and
# eco_110), 660 and 540 um between their pins, were routed over 1,987 and 2,118 um (0.32 and 0.40 pF). A
# trial of this repair without margin on that revision's placement sized eco_cell_24 up and took the
# estimated slack at slow from -2.443 to -0.866 ns; on the routed parasitics, sizing alone took the
# revision from -6.699 to -5.405 ns.
set eco_setup_margin 0.5
foreach name [repair_patch placed $eco_setup_margin estimate] {
    set inst [$block findInst $name]
    dict set new_insts $name $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
place_new $new_insts

# Route the touched nets
# Base nets that lost or gained a pin are among them.
route_nets $touched


# Repair antennas on the touched nets
repair_antennas_on $touched new_insts
check_antennas -report_file $build_dir/reports/route_antennas.txt

# Save the routed ECO database and the names of its new cells
# The repair on the routed revision's own parasitics (eco_fix.tcl) takes it from here.
global_connect
write_new_cells $build_dir/eco/new_cells.txt $new_insts
save_stage 5_1_route
eco_step "saved $build_dir/5_1_route.odb"
