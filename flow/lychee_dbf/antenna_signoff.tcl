# The flow's own check counts a partition pin's gate only from Metal5, the layer that its
# abstract names, and so passes a long Metal4 wire into the pin that sign-off's check fails.
# Each round checks the written DEF as sign-off does, in a fresh session and with a ratio
# margin, puts a diode beside every pin that it names, and routes those nets again.
set block [ord::get_db_block]
set ::antenna_scripts [file dirname [file normalize [info script]]]
set antenna_dir $::env(OBJECTS_DIR)/antenna
file mkdir $antenna_dir
set ::env(ANTENNA_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

proc ::antenna_signoff_check {dir round} {
  set ::env(ANTENNA_DEF) $dir/round_$round.def
  set ::env(ANTENNA_RESULT) $dir/round_$round.txt
  file delete -force $::env(ANTENNA_RESULT)
  write_def $::env(ANTENNA_DEF)
  if {[catch {exec $::env(ANTENNA_CHECK_EXE) -no_init -no_splash -threads 1 -exit \
        [file join $::antenna_scripts antenna_check.tcl] > $dir/round_$round.log 2>@1} message]} {
    utl::error FLW 931 "antenna check of round $round failed: $message (see $dir/round_$round.log)"
  }
  if {![file exists $::env(ANTENNA_RESULT)]} {
    utl::error FLW 932 "antenna check of round $round wrote no result (see $dir/round_$round.log)"
  }
  set source [open $::env(ANTENNA_RESULT)]
  set found [split [string trim [read $source]] "\n"]
  close $source
  lsearch -all -inline -not $found {}
}

# The instance pin that the report names, by its net
proc ::antenna_find_pin {net name} {
  set plain [string map {\\ {}} $name]
  foreach iterm [$net getITerms] {
    set full [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[string map {\\ {}} $full] eq $plain} {
      return $iterm
    }
  }
  return NULL
}

proc ::antenna_reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt -verbose 0
}

# Nets that routed repairs have cut in front of a partition pin get their diodes first
global_route -start_incremental
source [file join $::antenna_scripts partition_antennas.tcl]
if {[llength $::antenna_touched]} {
  ::antenna_reroute $::antenna_touched
} else {
  global_route -end_incremental
}

set rounds $::env(ANTENNA_SIGNOFF_ROUNDS)
for {set round 1} {1} {incr round} {
  set found [::antenna_signoff_check $antenna_dir $round]
  set pins [lsort -unique [lmap entry $found {lrange $entry 0 1}]]
  utl::info FLW 933 "antenna round $round: [llength $found] ratios above the margin on [llength $pins] pins"
  foreach entry $found {
    utl::report "  $entry"
  }
  if {![llength $pins]} {
    break
  }
  if {$round >= $rounds} {
    utl::error FLW 934 "[llength $pins] pins still break the antenna rule after $rounds rounds"
  }

  global_route -start_incremental
  set ::antenna_touched {}
  set diode [[ord::get_db] findMaster $::env(PARTITION_ANTENNA_CELL)]
  foreach pair $pins {
    lassign $pair net_name pin_name
    set net [$block findNet [string map {\\ {}} $net_name]]
    if {$net eq "NULL"} {
      set net [$block findNet $net_name]
    }
    if {$net eq "NULL"} {
      utl::error FLW 935 "antenna check names net $net_name, which the layout lacks"
    }
    set iterm [::antenna_find_pin $net $pin_name]
    if {$iterm eq "NULL"} {
      utl::error FLW 936 "antenna check names pin $pin_name, which net $net_name lacks"
    }
    # A pin that has its diode and still fails gets a second one and a new route
    ::antenna_protect $block $iterm 1
  }
  global_connect
  detailed_placement
  check_placement -verbose
  ::antenna_reroute $::antenna_touched
}
