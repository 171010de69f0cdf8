# Rows as released
source [file join [file dirname [info script]] released.tcl]
::source_released rows.tcl
