# Kit and corner loading

# Read technology, cell and macro views
proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef $::sram_dir/lef/$master.lef
    }
}

# Read Liberty for every corner
proc load_corners {} {
    set names {}
    foreach {name cell_corner sram_corner} $::corners {
        lappend names $name
    }
    define_corners {*}$names
    foreach {name cell_corner sram_corner} $::corners {
        read_liberty -corner $name $::cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $::sram_masters {
            read_liberty -corner $name $::sram_dir/lib/${master}_$sram_corner.lib
        }
    }
}

# Set layer and wire parasitics
proc set_parasitics {} {
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $::via_rc {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
}

# Read the constraints of one mode
# Mode free is func with test_mode and scan_en left open, so that shift paths are repaired too.
proc read_constraints {mode} {
    set ::sdc_mode $mode
    read_sdc $::sdc_file
}

# Open a stage database with corners, parasitics and constraints
proc open_stage {database mode} {
    read_db $database
    load_corners
    set_parasitics
    read_constraints $mode
    set_dont_use $::dont_use_cells
}

# Find flops, clock gates and macros by master
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc sram_instances {} {
    set found {}
    foreach master $::sram_masters {
        lappend found {*}[instances_of $master]
    }
    return $found
}
