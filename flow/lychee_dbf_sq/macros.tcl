# Partitions and pilot stores as released, then the beam buffers stacked at the east end of the strip
source [file join [file dirname [info script]] released.tcl]
::source_released macros.tcl

# Beam buffers
# The strip east of the spine is too short for them side by side. Beam 0's stands two rows
# under the partition above with its pins on its south edge, and beam 1's, flipped, stands
# far enough above the core's south edge for the last south pins to pass under it, so their
# pins face each other across a channel that holds the packer's write side and the
# egress's read side.
set buffer_x [expr {([$core xMax] - $buffer_width) / $site * $site}]
set upper_y [expr {($south_row - $buffer_height - round($::env(BEAM_BUFFER_CLEARANCE) * $dbu)) / $row * $row}]
set lower_y [expr {([$core yMin] + round($::env(BEAM_BUFFER_ESCAPE) * $dbu) + $row - 1) / $row * $row}]
if {$lower_y + $buffer_height >= $upper_y} {
  utl::error FLW 306 "the beam buffers do not fit one above the other in the strip"
}
lassign $beam_buffers upper lower
foreach inst $beam_buffers {
  $inst setPlacementStatus PLACED
}
place_at $upper $buffer_x $upper_y R0
place_at $lower $buffer_x $lower_y MX

foreach inst $beam_buffers {
  set box [$inst getBBox]
  utl::info FLW 307 [format "%s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
utl::info FLW 308 [format "beam buffers' channel %.2f um, %.2f um under the lower one" \
  [expr {($upper_y - $lower_y - $buffer_height) / double($dbu)}] [expr {($lower_y - [$core yMin]) / double($dbu)}]]
