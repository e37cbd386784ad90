# Power of one activity window by class of instance
# A probe, not a check: it sums each instance's power from OpenSTA into classes (SRAMs, the clock tree's
# delay buffers, its other buffers, clock gates, flops, other logic) and lists the 40 largest instances.
# BREAKDOWN_NETLIST, BREAKDOWN_SPEF and BREAKDOWN_SAIF name the netlist, its parasitics and the window's
# activity, as scripts/power/idle_power.py writes it (its build folder's busy.saif and idle.saif, scope dut).
# Run from the project's root: sta -no_init -exit scripts/power/power_breakdown.tcl

foreach name {BREAKDOWN_NETLIST BREAKDOWN_SPEF BREAKDOWN_SAIF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "power_breakdown: set $name to an existing file"
        exit 1
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_verilog $::env(BREAKDOWN_NETLIST)
link_design barreleye_rc
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc constraints/barreleye_rc.sdc
read_spef $::env(BREAKDOWN_SPEF)
read_saif -scope dut $::env(BREAKDOWN_SAIF)
report_power -digits 4

# Sum by class
set sums [dict create]
set counts [dict create]
set all {}
foreach inst [get_cells *] {
    set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set name [get_full_name $inst]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {[string match RM_* $master]} {
        set class sram
    } elseif {[string match delaybuf_* $name] || [string match clkdly_* $name]} {
        set class tree_delay_buffer
    } elseif {[string match *clkbuf* $name] || [string match clkdrv_* $name]} {
        set class tree_buffer
    } elseif {[string match *lgcp* $master]} {
        set class clock_gate
    } elseif {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
        set class flop
    } else {
        set class logic
    }
    dict incr counts $class
    dict set sums $class [expr {([dict exists $sums $class] ? [dict get $sums $class] : 0.0) + $total}]
    lappend all [list $total $name $master]
}
dict for {class total} $sums {
    puts [format "power_breakdown: %-18s %6d instances %9.4f mW" $class [dict get $counts $class] [expr {$total * 1e3}]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $all] 0 39] {
    lassign $entry total name master
    puts [format "power_breakdown: top %8.4f mW %s (%s)" [expr {$total * 1e3}] $name $master]
}
