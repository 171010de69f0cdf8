# Placement guides once the macros and rows stand: clock gates with their enables, then unit regions
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] regions.tcl]
