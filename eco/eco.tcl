# Metal-only ECO on a routed base database: spare cells rewired, their nets routed again
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYOUT_STEPS_TCL)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing as after the tree, with the test pins held as in functional sign-off
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_ROUTE_LAYERS)

# Base cells and their places
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

proc find_cell {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] cells: $found"
  }
  $::block findInst [lindex $found 0]
}

proc loads {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Clock of a flop: the clock port it comes from and every clock gate on the way
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  set gates {}
  while {[llength [$net getBTerms]] == 0} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  list [[lindex [$net getBTerms] 0] getName] {*}$gates
}

# Nearest cluster to a set of cells whose spare flop is still unused and clocked like the
# register given
proc spare_cluster {register near} {
  set source [clock_source $register]
  set best {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_flop$} [$inst getName] -> cluster]} {
      continue
    }
    if {[[[$inst findITerm D] getNet] getName] ne "spare_${cluster}_low"} {
      continue
    }
    if {[clock_source $inst] ne $source} {
      continue
    }
    set distance 0.0
    foreach cell $near {
      set distance [expr {$distance + [distance_um $inst $cell] / [llength $near]}]
    }
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  if {![llength $best]} {
    error "no free spare flop on [join $source { through }]"
  }
  puts [format "eco: spare cluster %d, %.1f um on average from %s, clock %s" [lindex $best 1] [lindex $best 0] \
    [join [lmap cell $near {$cell getName}] {, }] [join $source { through }]]
  lindex $best 1
}

# Registers, macros and partitions
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}
}

# The library's fanout limit, which sign-off holds reset and clock nets to as well
set fanout_limit 8

# Reset net for a new register: the RESET_B net of a register of the same reset, nearest the
# new one, that can take one more load
proc reset_net {pattern flop} {
  set nearest {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![is_register $inst]} {
      continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]] == 0 && [string match sg13g2_tie* [[[[driver $net] getInst] getMaster] getName]]} {
      continue
    }
    if {[llength [loads $net]] >= $::fanout_limit} {
      continue
    }
    set distance [distance_um $inst $flop]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  if {![llength $nearest]} {
    error "no reset net of $pattern has room for another load"
  }
  lindex $nearest 1
}

proc spare {cluster name} {
  set inst [$::block findInst spare_${cluster}_$name]
  if {$inst eq "NULL"} {
    error "spare_${cluster}_$name is not in the base layers"
  }
  return $inst
}

# Pin edits, each net that they touch noted for routing
set touched {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Spare cells and their tie nets are dont_touch, which also bars their pins from edits, so
# the mark is lifted for each edit and put back
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  foreach {object mark} $held {
    $object setDoNotTouch $mark
  }
  puts "eco: [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# Edits of the level, then the touched nets routed again, the rest kept
global_route -start_incremental
source $::env(ECO_EDITS)

set touched [lsort -unique $touched]

# Nets of the change on the layers that it may use
if {[info exists ::env(ECO_NET_LAYERS)]} {
  route_nets_on_layers [lmap net $touched {$net getName}] $::env(ECO_NET_LAYERS)
}
foreach net $touched {
  if {[llength [loads $net]] > $fanout_limit && ![string match spare_* [$net getName]]} {
    error "[$net getName] drives [llength [loads $net]] pins after the edits, over the limit of $fanout_limit"
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router cures antennas with metal alone, since a new cell breaks the base layers
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bridge_antennas -verbose 1
set drc_report $::env(REPORTS_DIR)/eco_drc_check.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set stream [open $drc_report]
set violations [llength [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]]
close $stream
if {$violations != 0} {
  error "routing violations after the ECO, $violations lines in $drc_report"
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antennas != 0} {
  error "$antennas antenna violations after the ECO"
}

# Cells as in the base: none added, removed, resized or moved
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    dict incr counts added
    puts "eco: added $name"
    continue
  }
  lassign [dict get $base $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
    puts "eco: resized $name"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
    puts "eco: moved $name"
  }
  dict unset base $name
}
dict set counts removed [dict size $base]
puts "eco: cells $counts"
if {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved] != 0} {
  error "the ECO changed the base cells: $counts"
}

# Routed length and timing of the nets that the ECO touched
extract_for_timer $::env(RCX_RULES)
set report [open $::env(REPORTS_DIR)/eco.rpt w]
foreach net $touched {
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  puts $report [format "net %-40s %8.1f um  %d pins" [$net getName] $length [llength [$net getITerms]]]
}
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
    puts $report [format "%-5s %-5s worst %7.3f ns" $corner $check [get_property [lindex $worst 0] slack]]
    foreach net $touched {
      if {[string match spare_* [$net getName]]} {
        continue
      }
      set path [find_timing_paths -path_delay $side -scenes $corner -through [get_nets [$net getName]] -sort_by_slack]
      if {[llength $path]} {
        puts $report [format "%-5s %-5s through %-32s %7.3f ns" $corner $check [$net getName] [get_property [lindex $path 0] slack]]
      }
    }
  }
}
close $report
if {[llength [info procs eco_report]]} {
  eco_report after
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
