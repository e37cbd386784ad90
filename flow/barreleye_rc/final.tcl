# barreleye_rc final views

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/barreleye_rc/parasitics.tcl
set_thread_count $threads

# Open the routed design
# The base comes from the antenna round after the last hold stage (FINAL_SOURCE=5_16_hold_antenna); the ECO
# revision names its own routed stage (FINAL_SOURCE=5_route).
set final_source 5_16_hold_antenna
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
    set final_source $::env(FINAL_SOURCE)
}
set ::clock_tree_built 1
open_stage $build_dir/$final_source.odb free
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Legal Verilog names
# write_verilog escapes a name with brackets or dots but writes a name that starts with a digit as it is, which
# no Verilog reader takes: the diode stage names its diodes after itself (3_2_diodes_diode_N). As change_names
# does before a netlist is written, every instance or net whose name starts with a digit takes the prefix i_
# (n_ for a net), in the database, DEF, netlist and parasitics alike. Fails on a name that is already taken.
set block [ord::get_db_block]
set renamed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^[0-9]} $name]} {
        if {[$block findInst i_$name] ne "NULL"} {
            error "final: i_$name exists, $name cannot be renamed"
        }
        $inst rename i_$name
        incr renamed_insts
    }
}
set renamed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^[0-9]} $name]} {
        if {[$block findNet n_$name] ne "NULL"} {
            error "final: n_$name exists, $name cannot be renamed"
        }
        $net rename n_$name
        incr renamed_nets
    }
}
puts "report: $renamed_insts instances and $renamed_nets nets renamed for Verilog (a name starting with a digit)"

# Write the database and DEF before extraction
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build_dir/6_final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Report timing with the extracted parasitics at each corner's capacitance (parasitics.tcl)
read_corner_parasitics $build_dir/6_final.spef
report_timing_summary $build_dir/reports/final_timing_free.txt
report_area $build_dir/reports/final_cells.txt
