# Cell, core and macro areas of one level, and the outlines of its blocks
source [file dirname [info script]]/load.tcl

set level [env_or_stop CHECK_LEVEL]
read_kit_lef $level
if {$level eq $top_level} {
  read_lef [need_file [env_or_stop CHECK_PARTITION_LEF]]
}
read_def [need_file [env_or_stop CHECK_DEF]]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts [format "CORE %.3f %.3f %.3f %.3f" [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

# Standard cells with clock and repair buffers and diodes; fill is left out
set cells 0
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts [format "BLOCK %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  }
}
puts [format "CELLS %d %.3f %d" $cells $cell_area $fill]
puts "DONE"
