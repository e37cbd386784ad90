# barreleye_rc ECO cell changes

# Read the settings
# ECO_BASE and ECO_DATABASE name the two databases, ECO_CELL_LIMIT the most cells added or moved.
set base_file build/barreleye_rc/6_final.odb
set eco_file build/barreleye_rc_eco/6_final.odb
set limit 250
set report_file build/barreleye_rc_eco/reports/eco_diff.txt
foreach {variable name} {ECO_BASE base_file ECO_DATABASE eco_file ECO_CELL_LIMIT limit ECO_DIFF_REPORT report_file} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set $name $::env($variable)
    }
}
foreach file [list $base_file $eco_file] {
    if {![file exists $file]} {
        puts "eco_diff: FAIL $file not found"
        exit 1
    }
}

# List the cells of a database by name
# Fill cells are left out: the ECO takes them out of the rows and fills the rows again.
proc read_cells {file} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set cells [dict create]
    foreach inst [[[$database getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$master isBlock]]
    }
    return $cells
}

puts "eco_diff: reading $base_file"
set base [read_cells $base_file]
puts "eco_diff: reading $eco_file"
set eco [read_cells $eco_file]

# Compare by name
set added {}
set removed {}
set resized {}
set moved {}
set moved_macros {}
dict for {name cell} $eco {
    if {![dict exists $base $name]} {
        lappend added "$name [lindex $cell 0]"
        continue
    }
    lassign [dict get $base $name] master x y orient macro
    if {$master ne [lindex $cell 0]} {
        lappend resized "$name $master [lindex $cell 0]"
    }
    if {[lrange $cell 1 3] ne [list $x $y $orient]} {
        lappend moved "$name $master from $x $y $orient to [join [lrange $cell 1 3]]"
        if {$macro} {
            lappend moved_macros $name
        }
    }
}
dict for {name cell} $base {
    if {![dict exists $eco $name]} {
        lappend removed "$name [lindex $cell 0]"
    }
}

# Write the lists
file mkdir [file dirname $report_file]
set channel [open $report_file w]
foreach {title list} [list added $added removed $removed resized $resized moved $moved] {
    puts $channel "$title [llength $list]"
    foreach line [lsort $list] {
        puts $channel "  $line"
    }
}
close $channel

# Report and judge
set changed [expr {[llength $added] + [llength $moved]}]
puts "FIGURE eco_cells_added [llength $added]"
puts "FIGURE eco_cells_removed [llength $removed]"
puts "FIGURE eco_cells_resized [llength $resized]"
puts "FIGURE eco_cells_moved [llength $moved]"
puts "FIGURE eco_macros_moved [llength $moved_macros]"
puts "eco_diff: lists in $report_file"
if {$changed > $limit || [llength $moved_macros]} {
    puts "eco_diff: FAIL $changed cells added or moved against a limit of $limit, [llength $moved_macros] macros moved"
    exit 1
}
puts "eco_diff: PASS $changed cells added or moved against a limit of $limit"
