# After global placement: the unit regions have drawn their cells into place, and are
# dropped so that repair buffers and legalization may use every row; then the spare cells,
# the scan stitch and the port buffers.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] .. spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
