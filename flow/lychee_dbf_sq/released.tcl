# Released top scripts run on the derivative's netlist
# Several released scripts find the partitions by their cell name, dbf_dish. Each is read
# as it stands and run with the derivative's name in its place, and the released scripts
# that it sources are read the same way.
proc ::source_released {path} {
  if {[file pathtype $path] eq "relative"} {
    set path [file join $::env(RELEASED_TOP_DIR) $path]
  }
  set path [file normalize $path]
  set file [open $path]
  set text [read $file]
  close $file
  set text [regsub -all {\mdbf_dish\M} $text dbf_dish_sq]
  set text [regsub -all -line {^(\s*)source } $text {\1::source_released }]

  set caller [info script]
  info script $path
  try {
    uplevel 1 $text
  } finally {
    info script $caller
  }
}
