# After global placement, as released: regions dropped, spare cells with clusters along the
# beam buffers' channel, the scan stitch and the port buffers
source [file join [file dirname [info script]] released.tcl]
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
::source_released ../spare_cells.tcl
source [file join [file dirname [info script]] channel_spares.tcl]
::source_released scan_stitch.tcl
::source_released port_buffers.tcl
