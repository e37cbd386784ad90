# barreleye_rc protection-reserve ECO: routing of the cells that the repair on the routed revision changed
# (eco_fix.tcl), in a session of its own. The changed cells are legalized with every other cell locked,
# their nets are routed again from a whole global route, as the ECO stage routes, and antennas are repaired
# on those nets.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
set_thread_count $threads
set eco_start [clock seconds]

source flow/barreleye_rc/eco_route.tcl

# Open the repaired revision
set ::clock_tree_built 1
open_stage $build_dir/5_2_sized.odb free
set block [ord::get_db_block]
foreach file [list $build_dir/eco/new_cells.txt $build_dir/eco/fix_changed.txt] {
    if {![file exists $file]} {
        error "eco_fix_route: $file not found"
    }
}
proc read_cells {file} {
    set cells [dict create]
    set channel [open $file]
    foreach name [split [string trimright [read $channel] "\n"] "\n"] {
        if {$name eq ""} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "eco_fix_route: cell $name of $file is not in the database"
        }
        dict set cells $name $inst
    }
    close $channel
    return $cells
}
set new_insts [read_cells $build_dir/eco/new_cells.txt]
set changed [read_cells $build_dir/eco/fix_changed.txt]
eco_step "opened $build_dir/5_2_sized.odb, [dict size $changed] changed of [dict size $new_insts] new cells"

# Legalize the changed cells alone and route their nets again
set nets {}
dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
remove_fillers
place_new $changed
eco_step "[llength $nets] nets to route again"
if {[llength $nets]} {
    route_nets $nets
    repair_antennas_on $nets new_insts
}
check_antennas -report_file $build_dir/reports/route_antennas.txt

# Save the routed ECO database
global_connect
write_new_cells $build_dir/eco/new_cells.txt $new_insts
save_stage 5_route
eco_step "saved $build_dir/5_route.odb"
