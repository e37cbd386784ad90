# barreleye_rc protection-reserve ECO: repair of the patch on the routed revision's own parasitics
#
# The ECO stage (eco.tcl) repairs the patch on the placement's estimates, which do not see how its nets are
# routed round the lanes' columns: on run 15's base, with that repair, the revision's own extraction read
# -5.477 ns at slow on the lanes' eligibility registers, where four patch gates in a row each drove a single
# routed net of 0.17 to 0.26 pF at up to 2.8 ns of slew, and -2.66 ns on the threshold register's write
# path (trial in a scratch folder). This stage reads the routed revision with the SPEF that an extraction
# session wrote beside it (extract_stage.tcl), at each corner's capacitance (parasitics.tcl), sizes the
# patch's cells on those parasitics with every base cell and base net held, buffers what sizing cannot
# drive, and saves the result with the names of the cells it changed. A session of its own
# (eco_fix_route.tcl) legalizes those cells alone and routes their nets again: in this session, with the
# extraction read, the whole global route after the repair ran on one
# thread for over 30 minutes without an end (trial on run 15's base).

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/barreleye_rc/parasitics.tcl
set_thread_count $threads
set eco_start [clock seconds]

source flow/barreleye_rc/eco_route.tcl
# A patch cell's output that drives more than this (pF) after sizing is buffered (repair_patch)
set eco_buffer_cap 0.06

# Open the routed revision and its parasitics
set ::clock_tree_built 1
open_stage $build_dir/5_1_route.odb free
set block [ord::get_db_block]
foreach file [list $build_dir/5_1_route.spef $build_dir/eco/new_cells.txt] {
    if {![file exists $file]} {
        error "eco_fix: $file not found"
    }
}
read_corner_parasitics $build_dir/5_1_route.spef
report_timing_summary $build_dir/reports/eco_timing_extracted.txt
eco_step "opened $build_dir/5_1_route.odb with its parasitics"

# Tell the ECO's cells from the base's
set channel [open $build_dir/eco/new_cells.txt]
set new_insts [dict create]
foreach name [split [string trimright [read $channel] "\n"] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_fix: new cell $name is not in the database"
    }
    dict set new_insts $name $inst
}
close $channel
set base_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]]} {
        dict set base_names [$inst getName] 1
    }
}
eco_step "[dict size $new_insts] new cells read"

# Size the patch on the extracted parasitics, and buffer what sizing cannot drive
# No setup margin: these are the routed nets' own parasitics.
set changed [repair_patch routed 0 spef]
foreach name $changed {
    dict set new_insts $name [$block findInst $name]
}
set channel [open $build_dir/eco/fix_changed.txt w]
puts $channel [join $changed "\n"]
close $channel

# Save the repaired revision and the names of its new cells
global_connect
write_new_cells $build_dir/eco/new_cells.txt $new_insts
save_stage 5_2_sized
eco_step "saved $build_dir/5_2_sized.odb, [llength $changed] cells resized or added"
