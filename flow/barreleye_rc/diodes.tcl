# barreleye_rc antenna diodes at the memories, after placement and after the clock tree
#
# A diode beside every SRAM input and every gate that an SRAM output drives (macro_diodes.tcl gives the
# reasons). The stage runs twice, each time in a session of its own:
#
# DIODES_STEP=place, from 3_place to 3_2_diodes: a diode beside each such gate but the SRAMs' clock pins,
#   whose nets the tree has yet to build, legalized while the rows beside the SRAMs still have room; the
#   diodes, and the tie cells beside SRAM inputs, are then held (FIRM), so that the tree's legalization moves
#   other cells round them. Put in after the tree instead, as a trial on run 22's tree, the legalizer moved
#   cells up to 109 um and left 883 of the 3,904 gates without a diode within reach; put in before it and not
#   held, 280 diodes and tie cells were moved out of reach by the tree's legalization.
# DIODES_STEP=tree, from 4_cts to 4_1_diodes: the tree stage's hold repair puts delay cells before some
#   SRAM inputs (598 in run 22), whose diodes then stand on the nets before them; each such diode moves to its
#   input's new net. The SRAMs' clock pins, and any gate still without a diode, get a new one, legalized with
#   every other cell locked.
#
# Either step fails if a gate that it serves is left without a diode beside it.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/macro_diodes.tcl
set_thread_count $threads

if {![info exists ::env(DIODES_STEP)] || $::env(DIODES_STEP) ni {place tree}} {
    error "set DIODES_STEP to place or tree"
}
set step $::env(DIODES_STEP)
if {$step eq "place"} {
    set source 3_place
    set stage 3_2_diodes
    set skip_clocks 1
} else {
    set source 4_cts
    set stage 4_1_diodes
    set skip_clocks 0
    set ::clock_tree_built 1
}
open_stage $build_dir/$source.odb free
set block [ord::get_db_block]

# Move the diodes of SRAM inputs that the tree's repair put behind new cells
set gates [macro_diode_gates $block $skip_clocks]
set bare [macro_diode_bare $block $skip_clocks]
puts "report: [macro_diode_count $gates] at the memories[expr {$skip_clocks ? ", not counting the SRAM clock pins," : ""}]\
    [llength $bare] without a diode or tie cell beside them"
if {$step eq "tree"} {
    puts "report: [macro_diode_follow $block $bare] diodes moved to the nets of the SRAM inputs behind new cells"
    set bare [macro_diode_bare $block $skip_clocks]
}

# Put new diodes in and legalize them
# After placement every cell may move; after the tree only the new diodes do.
set diodes [macro_diode_insert $block $bare ${stage}_diode]
puts "report: [llength $diodes] diodes put in: [macro_diode_count $bare]"
set locked {}
if {$step eq "tree"} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every gate served has its diode within reach
set left [macro_diode_bare $block $skip_clocks]
foreach gate $left {
    lassign $gate iterm net kind
    puts "report: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind, net [$net getName]) has no diode beside it"
}
if {[llength $left]} {
    error "[llength $left] gates at the memories have no diode within $macro_diode_reach um after legalization"
}
puts "report: [macro_diode_hold $block] diodes and tie cells held beside the memories' gates"

# Report and save
estimate_parasitics -placement
report_timing_summary $build_dir/reports/${stage}_timing.txt
report_area $build_dir/reports/${stage}_cells.txt
save_stage $stage
