# barreleye_rc synthesis

yosys -import
source flow/barreleye_rc/setup.tcl

# Libraries at the setup corner
set cell_lib $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs {}
foreach master $sram_masters {
    lappend sram_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# Read cells and memories as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# Read the RTL
set rtl_files $::env(RTL_FILES)
if {![llength $rtl_files]} {
    error "synth: no RTL files"
}
read_slang --threads $threads --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Keep the clock gates
# They are instantiated cells, and must reach the netlist as written whether or not a later pass sees a use.
setattr -set keep 1 t:sg13g2_slgcp_1

# Elaborate, flatten and optimize
synth -top $design -flatten -run :fine
synth -top $design -extra-map +/choices/kogge-stone.v -run fine:

# Name registers after their outputs
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Map flops
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic
# The delay-driven area script closes this clock on IHP where the default script leaves slow logic.
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script flow/barreleye_rc/abc.script -liberty $cell_lib {*}$dont_use_args \
    -constr $constraints -D [expr {int(7.233 * 1000)}]

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Check and report
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -o $build_dir/reports/synth_logic_stat.txt stat -liberty $cell_lib \
    t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:RM_IHPSG13_* %d

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
