# Sign-off's antenna check on a routed DEF, in a fresh session: every ratio above its limit less the margin
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -verbose -report_file $::env(ANTENNA_DEF).rpt

set margin [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]
set found {}
set net ""
set pin ""
set layer ""
set ratio ""
set source [open $::env(ANTENNA_DEF).rpt]
while {[gets $source line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    continue
  }
  if {[regexp {^ *Pin: +(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^ *Layer: (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^ *(Partial|Cumulative) (side )?area ratio: +([0-9.]+)} $line -> - - ratio]} {
    continue
  }
  if {[regexp {^ *Required ratio: +([0-9.]+)} $line -> limit]} {
    if {$limit > 0 && $ratio > $limit * $margin} {
      lappend found [list $net $pin $layer $ratio $limit]
    }
  }
}
close $source

set result [open $::env(ANTENNA_RESULT) w]
foreach entry [lsort -unique $found] {
  puts $result $entry
}
close $result
puts "ANTENNA [llength [lsort -unique $found]] ratios above [expr {$margin * 100}]% of their limit"
