# Antenna diodes and layers as released
source [file join [file dirname [info script]] released.tcl]
::source_released global_route.tcl
