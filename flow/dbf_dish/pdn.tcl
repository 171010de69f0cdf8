# Partition power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Partition grid
# Metal5 runs parallel to the Metal1 rails, so the two never cross. The rails join
# TopMetal1 through via stacks, and the Metal5 straps join TopMetal1 where they cross it.
# Each Metal5 strap lies in the middle of a row, clear of both rails, so no stack of
# the other net meets it (the offset places a strap's centre line, not its edge). One
# pair every 8 rows keeps 89% of Metal5 for routing and crosses each SRAM supply pin,
# the shortest of which is 38.8 um long.
set row_height 3.78
set metal5_width 1.6
set metal5_pitch [expr {8 * $row_height}]
set metal5_offset [expr {$row_height / 2}]
set metal5_spacing [expr {4 * $row_height - $metal5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 4.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4 under the partition's Metal5 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
