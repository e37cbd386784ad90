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
# rail of the other net blocks that rail's via stack and sends pdngen into a long channel repair.
# TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 98.28 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4 over the whole macro, VDDARRAY! only over its upper 19 um.
# Metal5 stripes every 16 um across each macro cross every pin of both nets, and the TopMetal1 straps above
# pick them up.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo "$macro_halo $macro_halo $macro_halo $macro_halo" \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 16.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
pdngen
