# Top power grid: TopMetal2 chip power over the whole block, TopMetal1 and Metal5 over the top's own logic

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and chip power
# Metal5 runs parallel to the Metal1 rails, so each Metal5 strap lies in the middle of a
# row, clear of both rails, and joins only TopMetal1. A strap laid on a rail would join it
# through a via stack along its whole length, a wall across Metal2 to Metal4 that every
# bus climbing the spine or leaving the strip's pins must cross. The rails join TopMetal1
# through via stacks where they cross it.
# TopMetal1 carries little current here. At an estimated 0.5 W/mm2 the rails drop under
# 1 mV between straps 100.8 um apart, and every strap meets TopMetal2 within 20 um, so it
# keeps to the kit's default width and leaves most of its tracks to the spine's buses.
# TopMetal2 lines stay 4 um wide, under the 5 um above which the kit's rule TM2.bR
# asks for 5 um of space beside long parallel lines; VDD and VSS are 6 um apart anyway.
set row_height 3.78
set metal5_width 1.6
set metal5_pitch [expr {16 * $row_height}]
set metal5_offset [expr {$row_height / 2}]
set metal5_spacing [expr {8 * $row_height - $metal5_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 100.8 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions
# Their supply pins are TopMetal1 straps, joined where the chip's TopMetal2 crosses them.
define_pdn_grid -name partition -macro -cells {dbf_dish} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
