# barreleye_rc floorplan

source flow/barreleye_rc/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Read the netlist
read_kit
load_corners
read_verilog $build_dir/1_synth.v
link_design $design
set_parasitics
read_constraints free
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread the constants over tie cells of up to 8 loads
# Synthesis leaves one tie cell of each kind for the whole block, and every flop without a reset has its reset
# pin tied high. One tie per load would add about 8,500 cells. This must come before buffer removal.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 -max_fanout 8 $library/$cell/$port
}

# Remove the buffers that logic mapping inserted
remove_buffers

# Measure the synthesized cell and macro area
# Buffers and ties are left out, as in the synthesis report, so the figure follows the logic alone.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_tie* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Snap a length up or down to a grid
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Size the core
# Cells plus macros fill the target share of a portrait core of 3:2. Widths snap to the site and heights to the row.
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]

# Size the die
# The margin holds only the pins and their escape to the first rows. It is about 10 um, on the site grid across
# and on the row grid upright, so that tracks, sites and rows line up from the die origin.
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Record the sizing
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set channel [open $build_dir/reports/floorplan_area.txt w]
puts $channel [format "synth_cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_um %.2f %.2f" $core_width $core_height]
puts $channel [format "die_um %.2f %.2f" $die_width $die_height]
puts $channel [format "utilization %.4f" $utilization]
close $channel
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

# Make routing tracks on the cell grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Replace flops with scan flops
# The power grid must not exist yet: scan_replace stops on IHP once it does.
scan_replace
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
puts "floorplan: $scan_count scan flops"

# Find the macros by master and index
proc macros_by_index {master pattern count} {
    set found {}
    foreach inst [instances_of $master] {
        if {![regexp $pattern [$inst getName] -> index]} {
            error "floorplan: $master instance [$inst getName] does not match $pattern"
        }
        dict set found $index $inst
    }
    if {[dict size $found] != $count} {
        error "floorplan: expected $count instances of $master, found [dict size $found]"
    }
    return $found
}
set banks [macros_by_index RM_IHPSG13_1P_64x64_c2_bm_bist {g_lane\\?\[(\d+)\\?\]\.u_lane} 8]
set ingress_maps [macros_by_index RM_IHPSG13_1P_256x32_c2_bm_bist {g_ingress\\?\[(\d+)\\?\]\.u_ingress} 4]
set egress_maps [macros_by_index RM_IHPSG13_1P_256x16_c2_bm_bist {g_egress\\?\[(\d+)\\?\]\.u_egress} 4]

# Place one macro by its lower left corner in core coordinates
# The corner is that of the placed outline, whatever the orientation.
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set dx [expr {round(($::margin_x + $x) * $dbu) - [$box xMin]}]
    set dy [expr {round(($::margin_y + $y) * $dbu) - [$box yMin]}]
    $inst setLocation $dx $dy
    $inst setPlacementStatus FIRM
}

# Macro sizes in R0
set bank_length 784.48
set bank_width 64.36
set map_height 118.78
set ingress_width 416.64
set egress_width 236.8

# Column band
# The availability macros stand upright, west to east in bank order. In a pair the west column is R90 and the
# east one MXR90, so both face the lane channel between them with bit 0 at the south end. Pairs 0 and 1 lie
# west of the spine, pairs 2 and 3 east of it, and neighbouring pairs meet back to back across a blocked gap of
# two keep-outs. The outer columns stand on the core edges. What width is left is shared by the four lane
# channels and the spine in the ratio 150 to 240 of the plan.
set back_gap [expr {2 * $macro_halo}]
set free_width [expr {$core_width - 8 * $bank_width - 2 * $back_gap}]
set lane_channel [expr {floor($free_width * 150.0 / (4 * 150.0 + 240.0) / $site_width) * $site_width}]
set spine [expr {$free_width - 4 * $lane_channel}]
if {$lane_channel < 150 || $spine < 220} {
    error [format "floorplan: lane channels of %.2f um and a spine of %.2f um are under the plan" $lane_channel $spine]
}

# Bands
# The columns stand mid-height. Below them the egress row and its walkers, the intake, the engine and the result
# FIFO; above them the ingress maps in two stacks of two in the corners, facing a shared channel that opens on
# the centre.
set column_bottom [snap [expr {($core_height - $bank_length) / 2}] $row_height]
set ingress_channel 80.22
set ingress_band [expr {2 * $map_height + $ingress_channel + $macro_halo}]
set egress_band [expr {$map_height + $macro_halo}]
set opening [expr {$core_width - 2 * $ingress_width}]
set south_room [expr {$column_bottom - $macro_halo - $egress_band}]
set north_room [expr {$core_height - $ingress_band - $column_bottom - $bank_length - $macro_halo}]
if {$south_room < 400 || $north_room < 250 || $opening < 500} {
    error [format "floorplan: plan does not fit (south %.1f um, north %.1f um, opening %.1f um)" \
        $south_room $north_room $opening]
}
puts [format "floorplan: lane channels %.2f um, spine %.2f um, columns from %.2f um, rows %.1f um south and %.1f um north, opening %.1f um" \
    $lane_channel $spine $column_bottom $south_room $north_room $opening]

# Place the availability columns
# Record the edges of the lane channels and the spine for the checks and the placement density report.
set x 0.0
set regions {}
for {set pair 0} {$pair < 4} {incr pair} {
    place_sram [dict get $banks [expr {2 * $pair}]] $x $column_bottom R90
    set channel_start [expr {$x + $bank_width}]
    set x [expr {$channel_start + $lane_channel}]
    place_sram [dict get $banks [expr {2 * $pair + 1}]] $x $column_bottom MXR90
    lappend regions [list lane_channel_$pair $channel_start $x]
    set x [expr {$x + $bank_width}]
    if {$pair == 1} {
        lappend regions [list spine $x [expr {$x + $spine}]]
        set x [expr {$x + $spine}]
    } elseif {$pair != 3} {
        set x [expr {$x + $back_gap}]
    }
}
set channel [open $build_dir/reports/floorplan_regions.txt w]
puts $channel "# name x_min_um x_max_um y_min_um y_max_um (core coordinates)"
foreach region $regions {
    lassign $region name x1 x2
    puts $channel [format "%-16s %9.2f %9.2f %9.2f %9.2f" $name $x1 $x2 $column_bottom [expr {$column_bottom + $bank_length}]]
}
close $channel

# Place the egress maps
# Equal openings between the maps and half openings at the edges, pins up to the walkers.
set egress_space [expr {($core_width - 4 * $egress_width) / 4}]
for {set index 0} {$index < 4} {incr index} {
    set x [snap [expr {$egress_space / 2 + $index * ($egress_width + $egress_space)}] $site_width]
    place_sram [dict get $egress_maps $index] $x 0 MX
}

# Place the ingress maps
# Maps 0 and 2 stand in the north-west corner, maps 1 and 3 in the north-east. The lower map of a stack is
# mirrored to face the upper one across the shared channel.
set east_x [snap [expr {$core_width - $ingress_width}] $site_width]
set upper_y [expr {$core_height - $map_height}]
set lower_y [snap [expr {$upper_y - $ingress_channel - $map_height}] $row_height]
place_sram [dict get $ingress_maps 0] 0 $lower_y MX
place_sram [dict get $ingress_maps 2] 0 $upper_y R0
place_sram [dict get $ingress_maps 1] $east_x $lower_y MX
place_sram [dict get $ingress_maps 3] $east_x $upper_y R0

# Block cells around every macro
# A hard blockage of the macro plus its keep-out, clipped to the core.
set core [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set channel [open $build_dir/reports/macros.txt w]
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts $channel [format "%-48s %-32s %s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel

# Block the gaps between back-to-back columns whole
foreach {west east} {1 2 5 6} {
    set west_box [[dict get $banks $west] getBBox]
    set east_box [[dict get $banks $east] getBBox]
    odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}

# Remove rows under the macros and their keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
source flow/barreleye_rc/pins.tcl

# Build the power grid
source flow/barreleye_rc/pdn.tcl

# Save
report_area $build_dir/reports/floorplan_cells.txt
save_stage 2_floorplan
