# Setup repair of the placed cells, then legal placement again
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
utl::info FLW 601 "Placement violations after repair [check_placement -verbose]."
source [file join [file dirname [info script]] revision_spares.tcl]
