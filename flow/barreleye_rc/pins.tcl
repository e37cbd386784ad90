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
set apb_pins [list apb_psel apb_penable apb_pwrite]
for {set bit 0} {$bit < 12} {incr bit} {
    lappend apb_pins "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend apb_pins "apb_pwdata\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend apb_pins "apb_prdata\[$bit\]"
}
lappend apb_pins apb_pready apb_pslverr irq
set control_pins [list pclk presetn]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend control_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend control_pins test_mode scan_en rst_n clk

# Pin pitch
# Eight tracks leave room to turn every pin into the core on its own track.
set pin_tracks 8
set side_pitch [expr {$pin_tracks * $track_pitch_y}]
set top_pitch [expr {$pin_tracks * $track_pitch_x}]

# Request pins on the west edge at mid-height, beside the intake
set middle [expr {$margin_y + $core_height / 2}]
set span [expr {[llength $request_pins] * $side_pitch + 20}]
set_io_pin_constraint -pin_names $request_pins -group -order \
    -region [format "left:%.2f-%.2f" [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]

# Result and frame pins on the east edge at mid-height, beside the result FIFO
set span [expr {[llength $result_pins] * $side_pitch + 20}]
set_io_pin_constraint -pin_names $result_pins -group -order \
    -region [format "right:%.2f-%.2f" [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]]

# APB pins on the north edge over the opening west of the ingress maps
set opening_start [expr {$margin_x + 20}]
set opening_end [expr {$margin_x + $west_x - $macro_halo - 10}]
set apb_end [expr {$opening_start + [llength $apb_pins] * $top_pitch + 20}]
set_io_pin_constraint -pin_names $apb_pins -group -order \
    -region [format "top:%.2f-%.2f" $opening_start $apb_end]

# Clock, reset and test pins on the north edge next to the centre
# The clock enters where the opening ends, the point nearest the centre that is clear of the ingress maps.
set control_start [expr {$opening_end - [llength $control_pins] * $top_pitch - 20}]
if {$control_start < $apb_end} {
    error "pins: the opening is too narrow for the north pins"
}
set_io_pin_constraint -pin_names $control_pins -group -order \
    -region [format "top:%.2f-%.2f" $control_start $opening_end]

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
