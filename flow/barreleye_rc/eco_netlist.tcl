# barreleye_rc revised netlist for the ECO

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/eco.tcl

# Read the revised netlist
read_kit
read_verilog $build_dir/1_synth.v
link_design $design

# Write its connectivity
# The database spells names as the base database does, so the patch can match them as text.
write_connectivity $build_dir/eco_revised.txt
puts "eco: wrote $build_dir/eco_revised.txt"
