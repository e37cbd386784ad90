# barreleye_rc parasitics of the routed stages at each corner
# Sourced by the stages that time extracted parasitics: the repair rounds (route_fix.tcl), the final stage
# (final.tcl), the ECO's repair (eco_fix.tcl), the views (views.tcl) and the clock-tree check
# (scripts/check_clock_tree.tcl). It is kept out of setup.tcl, which every stage's stamp holds, so that a
# change here reruns the routed stages only.

# Capacitance factor of each corner's parasitics
# The kit's extraction rules are nominal only. Sign-off times its slow corner with maximum and its fast corner
# with minimum RC, about 11% from nominal, while up to run 17 the flow read the nominal extraction at every
# corner: run 17's final layout timed -0.297 ns in the flow and -0.615 ns at sign-off's slow corner. The wire
# capacitance that sign-off's slow corner gave two nets of that layout was 1.109 and 1.118 times the
# extraction's (clk: 244.6 fF against 224.0 fF nominal and 246.7 fF at 1.12; the net of place30991: 387.9,
# 347.8 and 388.5 fF), and the whole layout read -0.721 ns at slow with 1.12 (runs/floorplan.rst, run 17).
# The flow times and repairs with 1.12 at slow and 0.88 at fast, no nearer nominal than sign-off on either
# side; resistance stays nominal.
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Write a copy of an extraction for one corner
# exclude, when given, names a file of nets left out of the copy.
proc write_corner_spef {spef corner out {exclude ""}} {
    if {![file exists $spef]} {
        error "$spef not found"
    }
    if {![dict exists $::corner_cap_scale $corner]} {
        error "no capacitance factor for corner $corner"
    }
    set options [list --spef $spef --cap-scale [dict get $::corner_cap_scale $corner]]
    if {$exclude ne ""} {
        lappend options --exclude $exclude
    }
    exec python3 flow/barreleye_rc/spef_filter.py {*}$options --out $out >@ stdout 2>@ stderr
}

# Read one extraction for every corner, its capacitances scaled by the corner's factor
# Nets left out by exclude keep the parasitics that the session estimated for them. Each corner's copy lives
# only while it is read.
proc read_corner_parasitics {spef {exclude ""}} {
    foreach {name cell_corner sram_corner} $::corners {
        set channel [file tempfile copy corner_$name.spef]
        close $channel
        write_corner_spef $spef $name $copy $exclude
        read_spef -corner $name $copy
        file delete $copy
    }
}
