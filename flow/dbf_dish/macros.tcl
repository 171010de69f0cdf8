# Macro placement by query: alignment buffers along the north edge, delay-phase table along the south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_gap [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set site [expr {round(0.48 * $dbu)}]

set buffers {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend buffers [list [$inst getName] $inst] }
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend tables [list [$inst getName] $inst] }
  }
}
if {[llength $buffers] != 2 || [llength $tables] != 1} {
  utl::error FLW 201 "expected two alignment buffers and one delay-phase table, found [llength $buffers] and [llength $tables]"
}

# Alignment buffers side by side against the north edge, west first by name.
# Their pins lie on the lower edge, so R0 faces them inward.
set x [$core xMin]
foreach entry [lsort -index 0 $buffers] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation $x [expr {[$core yMax] - [$master getHeight]}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + [$master getWidth] + 2 * $macro_gap}]
  set x [expr {($x + $site - 1) / $site * $site}]
}
set buffers_right [expr {$x - 2 * $macro_gap}]

# Delay-phase table against the south edge, centred under the buffers.
# MX turns its pins to the upper edge, facing inward.
set inst [lindex $tables 0 1]
set master [$inst getMaster]
set centre [expr {([$core xMin] + $buffers_right) / 2}]
set x [expr {($centre - [$master getWidth] / 2) / $site * $site}]
$inst setOrient MX
$inst setLocation $x [$core yMin]
$inst setPlacementStatus FIRM

foreach inst [concat [lmap entry $buffers {lindex $entry 1}] [list [lindex $tables 0 1]]] {
  set box [$inst getBBox]
  utl::info FLW 202 "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
