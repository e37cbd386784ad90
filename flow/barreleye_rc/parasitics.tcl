# barreleye_rc parasitics of the routed stages at each corner
# Sourced by the stages that time extracted parasitics: the repair rounds (route_fix.tcl), the final stage
# (final.tcl), the ECO's repair (eco_fix.tcl), the views (views.tcl) and the clock-tree check
# (scripts/check_clock_tree.tcl). It is kept out of setup.tcl, which every stage's stamp holds, so that a
# change here reruns the routed stages only.

# Capacitance factor of each corner's parasitics
# The kit's extraction rules are nominal only. Sign-off extracts the layout once and writes each corner's
# SPEF from it with the capacitance unit changed, 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast
# (run 17's sign-off parasitics), while up to run 17 the flow read the nominal extraction at every corner:
# run 17's final layout timed -0.297 ns in the flow and -0.615 ns at sign-off's slow corner, and -0.721 ns
# in the flow's timing with every capacitance times 1.12 (runs/floorplan.rst, run 18). The flow times and
# repairs with sign-off's factors; resistance stays nominal, as in sign-off's files.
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
