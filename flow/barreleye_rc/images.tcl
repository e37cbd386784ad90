# barreleye_rc layout pictures

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
set stage $::env(IMAGE_STAGE)
set image_dir $build_dir/images
file mkdir $image_dir

# Open the stage
read_db $build_dir/$stage.odb
set_routing_layers -signal [join $signal_layers -]

# Frame the die, 800 pixels high
# Without a window the picture needs its area given, or it comes out empty.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / 800.0}]

# Show cells, macros, pins and blockages
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Show the signal wires of a routed stage
if {[string match 6_* $stage]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Save the layout with its power grid
save_image -area $area -resolution $resolution $image_dir/${stage}_layout.png

# Dump placement density and RUDY congestion
# The display controls of heat maps do not reach a headless picture, so the maps are written as tables and drawn
# by scripts/heatmap_png.py.
if {$stage eq "3_place"} {
    gui::dump_heatmap Placement $image_dir/${stage}_density.csv
    gui::dump_heatmap RUDY $image_dir/${stage}_rudy.csv
}
exit
