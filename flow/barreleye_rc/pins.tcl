# barreleye_rc pins

# Pin groups in edge order, south to north and west to east
set request_pins [list req_valid req_ready req_last]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend request_pins "req_data\[$bit\]"
}
set result_pins [list frame_req frame_ack res_valid res_ready res_last]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend result_pins "res_data\[$bit\]"
}
set apb_input_pins [list apb_psel apb_penable apb_pwrite]
for {set bit 0} {$bit < 12} {incr bit} {
    lappend apb_input_pins "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend apb_input_pins "apb_pwdata\[$bit\]"
}
set apb_output_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend apb_output_pins "apb_prdata\[$bit\]"
}
lappend apb_output_pins apb_pready apb_pslverr irq
set control_west_pins [list pclk presetn]
set control_east_pins [list test_mode scan_en rst_n]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend control_west_pins "scan_in\[$chain\]"
    lappend control_east_pins "scan_out\[$chain\]"
}

# Pin pitch
# Eight tracks leave room to turn every pin into the core on its own track.
set pin_tracks 8
set side_pitch [expr {$pin_tracks * $track_pitch_y}]
set top_pitch [expr {$pin_tracks * $track_pitch_x}]

# Place one group of pins on an edge, from a start point in the given direction
proc pin_group {pins edge start direction pitch} {
    set span [expr {[llength $pins] * $pitch}]
    if {$direction > 0} {
        set range [format "%.2f-%.2f" $start [expr {$start + $span}]]
    } else {
        set range [format "%.2f-%.2f" [expr {$start - $span}] $start]
    }
    set_io_pin_constraint -pin_names $pins -group -order -region "$edge:$range"
    return [expr {$start + $direction * $span}]
}

# Request pins on the west edge beside the intake
# The intake sits in the south band between the egress row and the columns, so the pins are centred there.
set south_middle [expr {$margin_y + ($egress_band + $column_bottom) / 2}]
set span [expr {[llength $request_pins] * $side_pitch}]
pin_group $request_pins left [expr {$south_middle - $span / 2}] 1 $side_pitch

# Result and frame pins on the east edge beside the result FIFO
set span [expr {[llength $result_pins] * $side_pitch}]
pin_group $result_pins right [expr {$south_middle - $span / 2}] 1 $side_pitch

# Clock at the north centre
# The tree starts there, so the clk pin is placed exactly and the other north pins are grouped round it.
set centre_x [snap [expr {$margin_x + $core_width / 2}] $track_pitch_x]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pin_layer_width [expr {[[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth] / double($dbu)}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre_x [expr {$die_top - 0.5}]] \
    -pin_size [list $pin_layer_width 1.0] -force_to_die_boundary

# Control, scan and APB pins over the north opening, west and east of the clock
set west_end [pin_group $control_west_pins top [expr {$centre_x - $top_pitch}] -1 $top_pitch]
set west_end [pin_group $apb_input_pins top [expr {$west_end - $top_pitch}] -1 $top_pitch]
set east_end [pin_group $control_east_pins top [expr {$centre_x + $top_pitch}] 1 $top_pitch]
set east_end [pin_group $apb_output_pins top [expr {$east_end + $top_pitch}] 1 $top_pitch]
set opening_start [expr {$margin_x + $ingress_width + $macro_halo}]
set opening_end [expr {$margin_x + $core_width - $ingress_width - $macro_halo}]
if {$west_end < $opening_start || $east_end > $opening_end} {
    error [format "pins: north pins span %.1f to %.1f um, beyond the opening %.1f to %.1f um" \
        $west_end $east_end $opening_start $opening_end]
}

# Place the pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_tracks -min_distance_in_tracks -exclude bottom:*

# Write the pin order per edge
set die [$block getDieArea]
set edges {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
        dict lappend edges west [list $y [$bterm getName] $x $y]
    } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges east [list $y [$bterm getName] $x $y]
    } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend edges north [list $x [$bterm getName] $x $y]
    } else {
        dict lappend edges south [list $x [$bterm getName] $x $y]
    }
}
set channel [open $build_dir/pin_order.txt w]
puts $channel "# edge order name x_um y_um (west and east south to north, north west to east)"
foreach edge {west east north south} {
    if {![dict exists $edges $edge]} {
        continue
    }
    set order 0
    foreach entry [lsort -real -index 0 [dict get $edges $edge]] {
        lassign $entry position name x y
        puts $channel [format "%-5s %3d %-16s %9.2f %9.2f" $edge $order $name $x $y]
        incr order
    }
}
close $channel
