# Macro placement by query: alignment buffers stacked at the north-west, delay-phase table along the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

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
lassign [lmap entry [lsort -index 0 $buffers] {lindex $entry 1}] upper lower

# The first buffer by name against the north edge, pins down (R0); the second below it,
# flipped (MX) so that its pins face up across the channel. The channel holds whole rows
# between the two halos.
set upper_y [expr {[$core yMax] - [[$upper getMaster] getHeight]}]
$upper setOrient R0
$upper setLocation [$core xMin] $upper_y
$upper setPlacementStatus FIRM

set rows_top [expr {[$core yMin] + ($upper_y - $keep_out_y - [$core yMin]) / $row_height * $row_height}]
set lower_top [expr {$rows_top - $::env(DISH_CHANNEL_ROWS) * $row_height - $keep_out_y}]
$lower setOrient MX
$lower setLocation [$core xMin] [expr {$lower_top - [[$lower getMaster] getHeight]}]
$lower setPlacementStatus FIRM

# Delay-phase table against the south edge at the west end, flipped (MX) so its pins face up
set table [lindex $tables 0 1]
$table setOrient MX
$table setLocation [$core xMin] [$core yMin]
$table setPlacementStatus FIRM

foreach inst [list $upper $lower $table] {
  set box [$inst getBBox]
  utl::info FLW 202 [format "%s %s at %.2f %.2f to %.2f %.2f um" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
utl::info FLW 203 [format "channel between the alignment buffers %.2f um, %d rows between the halos" \
  [expr {($upper_y - $lower_top) / double($dbu)}] $::env(DISH_CHANNEL_ROWS)]
