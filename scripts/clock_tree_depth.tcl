# Depth, leaves and arrivals of one clock's tree in a routed layout, at one corner
proc stop {message} {
  puts "ERROR $message"
  exit 2
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
  return $::env($name)
}

set clock_name clk_pkt
if {[info exists ::env(TREE_CLOCK)] && $::env(TREE_CLOCK) ne ""} {
  set clock_name $::env(TREE_CLOCK)
}
set corner [need_env TREE_CORNER]
set corner_libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_libraries $corner]} {
  stop "TREE_CORNER is $corner, not slow or fast"
}
lassign [dict get $corner_libraries $corner] cell_library macro_suffix
set out [need_env TREE_OUT]
file mkdir $out

# Layout, libraries and parasitics
# The partition's views are read only for the top, which holds the partitions.
set platform [need_env FLOW_HOME]/platforms/ihp-sg13g2
set sram [need_env PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_lef [need_file $platform/lef/sg13g2_tech.lef]
read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef [need_file $sram/lef/$macro.lef]
}
set partition_views [expr {[info exists ::env(TREE_PARTITION_LEF)] && $::env(TREE_PARTITION_LEF) ne ""}]
if {$partition_views} {
  read_lef [need_file $::env(TREE_PARTITION_LEF)]
}
read_liberty [need_file $platform/lib/$cell_library.lib]
foreach macro $macros {
  read_liberty [need_file $sram/lib/${macro}_$macro_suffix.lib]
}
if {$partition_views} {
  read_liberty [need_file [need_env TREE_PARTITION_LIB]]
}
read_def [need_file [need_env TREE_DEF]]

# Parasitics that miss part of the layout stop the run, since the arrivals would be partial
read_spef [need_file [need_env TREE_SPEF]]
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report: $annotation"
}
if {$partial > 0} {
  stop "parasitics do not match the layout: $partial partially unannotated drivers"
}

# The clock as the functional constraints time it: the port driven by a buf_4, and 5%
# derates. Arrivals are taken midway between early and late.
create_clock -name $clock_name -period 8.0 [get_ports $clock_name]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock_name]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "no port $clock_name with a net"
}

# Arrival of the clock's rising source edge at a pin, whichever way the pin then moves
proc source_rise_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    stop "no pin $pin_name in the timer"
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($::clock_name ^) "
  set at [string first $head $text]
  if {$at < 0} {
    stop "no $::clock_name arrival at $pin_name: $text"
  }
  set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] "\n"] 0]
  foreach {edge range} $line {
    if {[scan $range %f:%f early late] == 2} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  stop "no arrival read at $pin_name from: $line"
}

# Wire capacitance of a net as annotated, in fF (the libraries count in pF)
proc wire_capacitance {net_name} {
  with_output_to_variable text [list report_net -digits 4 $net_name]
  if {![regexp {Wire capacitance:\s*([0-9.]+)(-[0-9.]+)?} $text -> value]} {
    stop "no wire capacitance reported for $net_name: $text"
  }
  return [expr {$value * 1000.0}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc manhattan {a b} {
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc sink_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
    return flop
  }
  if {[string match RM_IHPSG13_* $master]} {
    return macro
  }
  if {$master eq "dbf_dish"} {
    return partition
  }
  return other
}

# Tree cells from the port down to a cell, the cell last
proc ancestors {driver} {
  set chain {}
  while {$driver ne "port"} {
    set chain [linsert $chain 0 $driver]
    set driver [lindex [dict get $::cells $driver] 3]
  }
  return $chain
}

# Walk the tree
# Buffers, inverters, delay cells and clock gates carry the clock on, and every other input
# pin on the tree is a sink. Antenna diodes load a clock net but are no sinks.
set cells [dict create]
dict set cells port [list [centre [$port getBBox]] 0 port "" [[$port getNet] getName]]
set sinks {}
set front [list [list [$port getNet] 0 port]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net level driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_antennanp"} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        if {$output eq ""} {
          stop "tree cell [$inst getName] drives nothing"
        }
        dict set cells [$inst getName] [list [centre [$inst getBBox]] [expr {$level + 1}] $master $driver [$output getName]]
        lappend next [list $output [expr {$level + 1}] [$inst getName]]
      } else {
        set kind [sink_kind $inst]
        set place [centre [$inst getBBox]]
        if {$kind eq "partition"} {
          set place [centre [$iterm getBBox]]
        }
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $kind $level $driver $place]
      }
    }
  }
  set front $next
}
if {![llength $sinks]} {
  stop "the tree of $clock_name has no sinks"
}
dict for {name cell} $cells {
  set net [lindex $cell 4]
  if {[llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]] > 0 &&
      [wire_capacitance $net] <= 0.0} {
    stop "net $net of the tree has loads but no parasitics"
  }
}

# Arrivals at every tree cell's output and every sink
set cell_arrival [dict create port 0.0]
dict for {name cell} $cells {
  if {$name ne "port"} {
    set pin [get_pins -quiet -of_objects [get_nets [lindex $cell 4]] -filter "direction == output"]
    dict set cell_arrival $name [source_rise_arrival [get_full_name $pin]]
  }
}
set sink_arrival [dict create]
set leaf_sinks [dict create]
foreach sink $sinks {
  lassign $sink name kind level driver place
  dict set sink_arrival $name [source_rise_arrival $name]
  dict lappend leaf_sinks $driver $sink
}

# Tables for later reading
set stream [open $out/sinks_$corner.tsv w]
puts $stream "sink\tkind\tlevels\tleaf\tx_um\ty_um\tleaf_distance_um\tarrival_ns"
foreach sink $sinks {
  lassign $sink name kind level driver place
  puts $stream [format "%s\t%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.4f" $name $kind $level $driver \
    [microns [lindex $place 0]] [microns [lindex $place 1]] \
    [manhattan $place [lindex [dict get $cells $driver] 0]] [dict get $sink_arrival $name]]
}
close $stream
set stream [open $out/cells_$corner.tsv w]
puts $stream "cell\tmaster\tlevel\tdriver\tx_um\ty_um\tdistance_from_driver_um\tloads\tarrival_ns\tstage_ns"
dict for {name cell} $cells {
  if {$name eq "port"} {
    continue
  }
  lassign $cell place level master driver net
  set loads [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
  puts $stream [format "%s\t%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%d\t%.4f\t%.4f" $name $master $level $driver \
    [microns [lindex $place 0]] [microns [lindex $place 1]] [manhattan $place [lindex [dict get $cells $driver] 0]] \
    $loads [dict get $cell_arrival $name] [expr {[dict get $cell_arrival $name] - [dict get $cell_arrival $driver]}]]
}
close $stream

puts "TREE $clock_name $corner [need_env TREE_DEF]"

# Sinks by kind: levels from the port and arrival
foreach kind {flop spare macro partition other} {
  set levels {}
  set times {}
  foreach sink $sinks {
    if {[lindex $sink 1] eq $kind} {
      lappend levels [lindex $sink 2]
      lappend times [dict get $sink_arrival [lindex $sink 0]]
    }
  }
  if {![llength $levels]} {
    continue
  }
  set histogram {}
  foreach level [lsort -integer -unique $levels] {
    lappend histogram "$level:[llength [lsearch -all -exact $levels $level]]"
  }
  puts [format "SINKS %-9s %5d  levels %s  arrival %.3f to %.3f ns, mean %.3f" $kind [llength $levels] \
    [join $histogram " "] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# Leaves and their fanout
set fanouts {}
dict for {leaf members} $leaf_sinks {
  lappend fanouts [llength $members]
}
set histogram {}
foreach count [lsort -integer -unique $fanouts] {
  lappend histogram "$count:[llength [lsearch -all -exact $fanouts $count]]"
}
set cell_count [expr {[dict size $cells] - 1}]
puts "LEAVES [dict size $leaf_sinks] of $cell_count tree cells, sinks per leaf [join $histogram { }]"

# Tree cells by level: count, masters, mean arrival at their outputs
set by_level [dict create]
dict for {name cell} $cells {
  if {$name ne "port"} {
    dict lappend by_level [lindex $cell 1] $name
  }
}
foreach level [lsort -integer [dict keys $by_level]] {
  set names [dict get $by_level $level]
  set masters [dict create]
  foreach name $names {
    dict incr masters [string map {sg13g2_ ""} [lindex [dict get $cells $name] 2]]
  }
  set summary [join [lmap {master count} $masters {string cat $master "x" $count}] " "]
  puts [format "LEVEL %2d %4d cells  output arrival mean %.3f, %.3f to %.3f ns  %s" $level [llength $names] \
    [mean [lmap name $names {dict get $cell_arrival $name}]] \
    [tcl::mathfunc::min {*}[lmap name $names {dict get $cell_arrival $name}]] \
    [tcl::mathfunc::max {*}[lmap name $names {dict get $cell_arrival $name}]] $summary]
}

# Path from the port to a sink, stage by stage
proc path_to {sink_name driver} {
  set previous port
  foreach name [ancestors $driver] {
    lassign [dict get $::cells $name] place level master
    puts [format "PATH %-34s %2d %-22s at %7.1f %7.1f um, %6.1f um from its driver, arrival %.3f, stage %.3f ns" \
      $sink_name $level $master [microns [lindex $place 0]] [microns [lindex $place 1]] \
      [manhattan $place [lindex [dict get $::cells $previous] 0]] [dict get $::cell_arrival $name] \
      [expr {[dict get $::cell_arrival $name] - [dict get $::cell_arrival $previous]}]]
    set previous $name
  }
}

# Where each kind of sink leaves the others: the deepest tree cell above all sinks of the
# kind, with the wire from the port to it
foreach kind {flop spare macro partition} {
  set common ""
  foreach sink $sinks {
    if {[lindex $sink 1] ne $kind} {
      continue
    }
    set chain [ancestors [lindex $sink 3]]
    if {$common eq ""} {
      set common $chain
      continue
    }
    set length 0
    while {$length < [llength $common] && $length < [llength $chain] &&
           [lindex $common $length] eq [lindex $chain $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {![llength $common]} {
    continue
  }
  set wire 0.0
  set previous port
  foreach name $common {
    set wire [expr {$wire + [manhattan [lindex [dict get $cells $name] 0] [lindex [dict get $cells $previous] 0]]}]
    set previous $name
  }
  lassign [dict get $cells $previous] place level master
  puts [format "ROOT %-9s %s, level %d, %s at %.1f %.1f um, %.0f um of wire from the port, arrival %.3f ns" \
    $kind $previous $level $master [microns [lindex $place 0]] [microns [lindex $place 1]] $wire \
    [dict get $cell_arrival $previous]]
}

# The latest sinks, and the paths to the latest flop and to each partition pin
set ordered [lsort -real -decreasing -index 1 [lmap sink $sinks {list $sink [dict get $sink_arrival [lindex $sink 0]]}]]
foreach entry [lrange $ordered 0 9] {
  lassign $entry sink arrival
  lassign $sink name kind level driver
  puts [format "LATEST %-48s %-9s %2d levels, leaf %s, %.3f ns" $name $kind $level $driver $arrival]
}
foreach entry $ordered {
  lassign $entry sink arrival
  if {[lindex $sink 1] eq "flop"} {
    path_to [lindex $sink 0] [lindex $sink 3]
    break
  }
}
foreach sink $sinks {
  if {[lindex $sink 1] eq "partition"} {
    path_to [lindex $sink 0] [lindex $sink 3]
  }
}

# Spare flops: their leaf, its other sinks and its wire
foreach sink $sinks {
  lassign $sink name kind level driver place
  if {$kind ne "spare"} {
    continue
  }
  set others {}
  foreach member [dict get $leaf_sinks $driver] {
    if {[lindex $member 0] ne $name} {
      lappend others $member
    }
  }
  if {![llength $others]} {
    puts [format "SPARE %-18s alone on leaf %s" $name $driver]
    continue
  }
  set leaf_place [lindex [dict get $cells $driver] 0]
  set spread [lmap member $others {manhattan $place [lindex $member 4]}]
  set other_leaf [lmap member $others {manhattan $leaf_place [lindex $member 4]}]
  set other_times [lmap member $others {dict get $sink_arrival [lindex $member 0]}]
  puts [format "SPARE %-18s at %7.1f %7.1f um, %2d levels, leaf %s with %d sinks, %.1f um from the leaf\
    (others %.1f to %.1f um), %.1f to %.1f um from the others, leaf wire %.1f fF, arrival %.3f ns, others %.3f ns" \
    $name [microns [lindex $place 0]] [microns [lindex $place 1]] $level $driver [llength [dict get $leaf_sinks $driver]] \
    [manhattan $place $leaf_place] [tcl::mathfunc::min {*}$other_leaf] [tcl::mathfunc::max {*}$other_leaf] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
    [wire_capacitance [lindex [dict get $cells $driver] 4]] [dict get $sink_arrival $name] [mean $other_times]]
}
