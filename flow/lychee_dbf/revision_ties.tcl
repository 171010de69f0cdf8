# The REVISION register's metal field: its tie cells kept as synthesis made them, since the
# floorplan's tie repair would otherwise replace each under a new name
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_metal_revision*u_tie [$inst getName]]} {
    $inst setDoNotTouch 1
    incr ties
  }
}
utl::info FLW 990 "$ties REVISION tie cells kept as they are"
