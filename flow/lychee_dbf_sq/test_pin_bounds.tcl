# scan_en at the regional gates' SCE pins, for the top's repairs only. Sign-off holds scan_en
# at 0 in func and atspeed and times these pins in shift at 40 ns. The layout reads scan_en
# free at the functional budgets, and the packer's gate, about 3 mm from the scan_en pin at
# the far end of the strip, then stayed 0.3 ns short and stopped the routed repair before
# it reached the LMS paths behind it. These pins are bounded to half the shift period.
set gate_test_pins [get_pins -quiet {u_cg_*.u_cell/SCE}]
if {[llength $gate_test_pins] != 6} {
  utl::error FLW 970 "[llength $gate_test_pins] regional gate SCE pins found, not 6"
}
set_max_delay 20.0 -from [get_ports scan_en] -to $gate_test_pins
