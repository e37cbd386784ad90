# Power of one activity window

foreach name {POWER_NETLIST POWER_LIBERTY POWER_SDC POWER_SAIF POWER_SCOPE POWER_SPEF POWER_MACROS} {
    if {![info exists ::env($name)]} {
        puts "power: $name is not set"
        exit 1
    }
}

# Read the design
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design barreleye_rc

# Read the functional constraints
# The SDC selects its mode from sdc_mode, and propagates the clocks only where a tree is built.
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Read the parasitics unless this is a development run
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation
} else {
    puts "power: no parasitics, wire loads are left out"
}

# Read the window's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Report the groups and the memories
puts "power: design report"
report_power -digits 6
set macros {}
foreach master $::env(POWER_MACROS) {
    set macros [concat $macros [get_cells -quiet -filter "ref_name == $master" *]]
}
puts "power: [llength $macros] macro instances"
puts "power: macro report"
report_power -instances $macros -digits 6
