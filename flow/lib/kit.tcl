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

# Name the router's default vias
# The global router takes a layer as a transition layer, and halves its capacity over every obstruction of
# the layer below that spans more than one gcell, when the layer's default via is wider than 0.8 of its
# track pitch. With no via marked OR_DEFAULT it takes the first via of each bottom layer in the technology,
# which for Metal5 is TopVia1EWNS (0.62 um of Metal5 on a 0.42 um pitch). No signal uses TopMetal1, so that
# rule halved Metal5 over the columns' Metal4 obstructions for vias that are never drawn. Marking the
# single-cut vias of Metal1 to Metal4 as OR_DEFAULT leaves Metal5 without a default via and takes the rule
# off (runs/floorplan.rst). Each is the single-cut via whose landings follow the preferred directions of its
# two layers. The marks are stored with the technology in every later database.
set router_default_vias {Via1_XY Via2_YX Via3_XY Via4_YX}
proc set_router_default_vias {} {
    set tech [ord::get_db_tech]
    set marked 0
    foreach name $::router_default_vias {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            error "set_router_default_vias: via $name not found in the technology"
        }
        if {[odb::dbStringProperty_find $via OR_DEFAULT] eq "NULL"} {
            odb::dbStringProperty_create $via OR_DEFAULT 1
        }
        incr marked
    }
    foreach via [$tech getVias] {
        if {[odb::dbStringProperty_find $via OR_DEFAULT] ne "NULL" \
                && [lsearch $::router_default_vias [$via getName]] < 0} {
            error "set_router_default_vias: [$via getName] is also marked OR_DEFAULT"
        }
    }
    puts "set_router_default_vias: $marked vias marked OR_DEFAULT, none with Metal5 at the bottom"
}
