# Shared loading steps for the sign-off checks, sourced by openroad and sta
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set work $::env(CHECK_WORK)

set corner_liberty [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
set level_macros [dict create \
  dbf_dish {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  lychee_dbf {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  dbf_dish_sq {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  lychee_dbf_sq {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}]

# Level names of the block under check, the released one unless the checks say otherwise
set partition_level dbf_dish
set top_level lychee_dbf
if {[info exists ::env(CHECK_PARTITION_LEVEL)]} {
  set partition_level $::env(CHECK_PARTITION_LEVEL)
}
if {[info exists ::env(CHECK_TOP_LEVEL)]} {
  set top_level $::env(CHECK_TOP_LEVEL)
}

# Every failure ends the session with a non-zero status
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

proc env_or_stop {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
  return $::env($name)
}

proc read_kit_liberty {corner levels} {
  lassign [dict get $::corner_liberty $corner] cells suffix
  read_liberty [need_file $::platform/lib/$cells.lib]
  set macros [lsort -unique [concat {*}[lmap level $levels {dict get $::level_macros $level}]]]
  foreach macro $macros {
    read_liberty [need_file $::sram/lib/${macro}_$suffix.lib]
  }
}

proc read_kit_lef {levels} {
  read_lef [need_file $::platform/lef/sg13g2_tech.lef]
  read_lef [need_file $::platform/lef/sg13g2_stdcell.lef]
  set macros [lsort -unique [concat {*}[lmap level $levels {dict get $::level_macros $level}]]]
  foreach macro $macros {
    read_lef [need_file $::sram/lef/$macro.lef]
  }
}

# Netlist and parasitics written by extract.tcl for one level
proc level_netlist {level} {
  return [need_file $::work/$level/$level.v]
}

proc level_spef {level corner} {
  return [need_file $::work/$level/$corner.spef]
}

# Reading a SPEF whose names miss the netlist is a failure, never a partial annotation
proc read_parasitics {spef args} {
  set log $::work/spef_[pid].log
  log_begin $log
  read_spef {*}$args $spef
  log_end
  set stream [open $log]
  set text [read $stream]
  close $stream
  file delete $log
  set misses [regexp -all -line {^Warning.*(not found|unknown|ignored|not connected)} $text]
  if {$misses > 0} {
    puts [string range $text 0 2000]
    stop "$misses SPEF lines of $spef do not match the netlist"
  }
}

# The project's SDC for one mode, with port budgets taken from the built tree. The
# derivative's checks name each level's file for each mode.
proc read_mode_sdc {level mode} {
  unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
  set ::clock_tree_built 1
  set folder $::env(PROJECT_ROOT)/constraints
  if {[info exists ::env(CHECK_CONSTRAINTS)]} {
    set folder $::env(CHECK_CONSTRAINTS)
  }
  set file $folder/$level.$mode.sdc
  if {[info exists ::env(CHECK_SDC_${level}_$mode)]} {
    set file $::env(CHECK_SDC_${level}_$mode)
  }
  read_sdc [need_file $file]
  set_propagated_clock [all_clocks]
}

# The whole block: the top's netlist with the four partitions linked under it
proc load_flat {corner} {
  read_kit_liberty $corner [list $::partition_level $::top_level]
  read_verilog [level_netlist $::partition_level]
  read_verilog [level_netlist $::top_level]
  link_design $::top_level
}

proc annotate_flat {corner} {
  read_parasitics [level_spef $::top_level $corner]
  foreach index {0 1 2 3} {
    read_parasitics [level_spef $::partition_level $corner] -path u_dish$index
  }
}

# Arrival of one clock's rising source edge at a pin, midway between early and late,
# read apart from any other clock that reaches the pin (a two-port SRAM has both).
# It is "none" where the clock does not reach the pin and empty where it can't be read.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[string first "($clock " $text] < 0} {
    return none
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
