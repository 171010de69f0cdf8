# A placed database with one spare cluster removed and one spare input left open, which the spare check must fail
foreach name {CHECK_DATABASE CHECK_BROKEN_DATABASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR environment variable $name is not set"
    exit 2
  }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Clusters by number
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] all index]} {
    dict lappend clusters $index $inst
  }
}
if {[dict size $clusters] < 2} {
  puts "ERROR fewer than two spare clusters in $::env(CHECK_DATABASE)"
  exit 2
}

# The cluster nearest the core's lower left corner goes, so that the corner loses its cover
set core [$block getCoreArea]
set removed ""
set nearest ""
dict for {index members} $clusters {
  set box [[lindex $members 0] getBBox]
  set distance [expr {[$box xMin] - [$core xMin] + [$box yMin] - [$core yMin]}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set removed $index
  }
}
set nets {}
foreach suffix {high low} {
  set net [$block findNet spare_${removed}_$suffix]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach inst [dict get $clusters $removed] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "BROKEN removed cluster $removed ([llength [dict get $clusters $removed]] cells)"

# One input of another cluster's first NAND gate is disconnected
set other [lindex [lsort -integer [dict keys [dict remove $clusters $removed]]] 0]
set gate [$block findInst spare_${other}_nand2_0]
if {$gate eq "NULL"} {
  puts "ERROR spare_${other}_nand2_0 is missing"
  exit 2
}
set input [$gate findITerm A]
set net [$input getNet]
$gate setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$net setDoNotTouch 1
$gate setDoNotTouch 1
puts "BROKEN disconnected spare_${other}_nand2_0/A"

write_db $::env(CHECK_BROKEN_DATABASE)
puts "DONE"
