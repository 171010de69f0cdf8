# Before global routing: the partitions' antenna diodes, then the layers and their capacity.
# Wire estimates foretell extraction, for the repairs and the clock branches' trim.
source $::env(LAYOUT_STEPS_TCL)
estimate_from_extraction_rules $::env(TOP_EXTRACTION_RULES)
source [file join [file dirname [info script]] partition_antennas.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
