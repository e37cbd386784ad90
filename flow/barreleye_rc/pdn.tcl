# barreleye_rc power grid

# Connect supplies
# The SRAM array supply VDDARRAY! runs at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails feed up to vertical TopMetal1 straps, which are the block's supply pins. Horizontal Metal5
# straps tie the TopMetal1 straps into a mesh. They run mid-row, 26 rows apart, because a Metal5 strap over a
# rail of the other net blocks that rail's via stack and sends pdngen into a long channel repair. The
# TopMetal1 straps alternate every 30 um, so that each 64.36 um column has one strap of each net over it.
# TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 98.28 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Column grid
# In R90 and MXR90 the supply pins of the availability macros run across the column on Metal4, one VDD and one
# VSS pin in each 11.24 um bit slice. Metal5 straps lie on those pins, centred, so that Metal5 stays the one
# signal layer across the column with about 21 of its 26 tracks free in a strapped slice. The lower half's
# pins start with VDD at 4.26 um and the upper half's with VSS at 423.35 um, on two different lattices, so
# each half gets its own pair every 16 slices. An offset here is the strap's centre line. The TopMetal1 straps
# above pick them up.
set column_strap_width 1.6
set column_strap_pitch [expr {16 * 11.24}]
set column_strap_spacing [expr {5.62 - $column_strap_width}]
define_pdn_grid -name columns -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -orient {R90 MXR90} \
    -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid columns -layer Metal5 -width $column_strap_width -spacing $column_strap_spacing \
    -pitch $column_strap_pitch -offset [expr {4.26 + 1.405}] -starts_with POWER
add_pdn_stripe -grid columns -layer Metal5 -width $column_strap_width -spacing $column_strap_spacing \
    -pitch $column_strap_pitch -offset [expr {423.35 + 1.405 - 2 * $column_strap_pitch}] -starts_with GROUND
add_pdn_connect -grid columns -layers {Metal4 Metal5}
add_pdn_connect -grid columns -layers {Metal5 TopMetal1}

# Map grid
# The map macros stay in R0 and MX with their supply pins upright on Metal4, VDDARRAY! only over the upper
# 19 um. Metal5 stripes every 16 um across each map cross every pin of both nets, and the TopMetal1 straps
# above pick them up.
define_pdn_grid -name maps -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
    -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
add_pdn_stripe -grid maps -layer Metal5 -width 1.6 -pitch 16.0 -offset 2.0
add_pdn_connect -grid maps -layers {Metal4 Metal5}
add_pdn_connect -grid maps -layers {Metal5 TopMetal1}

# Build the grid
pdngen
