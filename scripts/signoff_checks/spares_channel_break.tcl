# A placed database without the spare clusters of one macro channel, which the spare check must fail
foreach name {CHECK_DATABASE CHECK_BROKEN_DATABASE CHECK_REMOVE_CLUSTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR environment variable $name is not set"
    exit 2
  }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

foreach index $::env(CHECK_REMOVE_CLUSTERS) {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match spare_${index}_* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    puts "ERROR no cells of spare cluster $index"
    exit 2
  }
  set nets {}
  foreach suffix {high low} {
    set net [$block findNet spare_${index}_$suffix]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  foreach inst $members {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "BROKEN removed cluster $index ([llength $members] cells)"
}

write_db $::env(CHECK_BROKEN_DATABASE)
puts "DONE"
