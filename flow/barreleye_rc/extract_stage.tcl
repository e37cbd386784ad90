# barreleye_rc extraction of a routed stage database
# EXTRACT_STAGE names the database (for example 5_4_fix); the SPEF is written beside it under the same name.

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count 14

if {![info exists ::env(EXTRACT_STAGE)] || $::env(EXTRACT_STAGE) eq ""} {
    error "EXTRACT_STAGE is not set"
}
set stage $::env(EXTRACT_STAGE)

# Open the routed design
set ::clock_tree_built 1
open_stage $build_dir/$stage.odb free

# Extract parasitics
# Nothing is saved but the SPEF: extraction orders every net's wire from its terminals, which the detailed
# router cannot read back (DRT-1010 on 70 nets, run 13). The rules and the cut resistances of the technology
# LEF are the ones the sign-off extraction uses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/$stage.spef.tmp
file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
