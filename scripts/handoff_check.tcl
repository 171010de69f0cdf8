# Integrator's check of the hand-off views, one level, corner and mode a session
set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(HANDOFF_SRAM)
set dish [expr {[info exists ::env(HANDOFF_PARTITION_LEVEL)] ? $::env(HANDOFF_PARTITION_LEVEL) : "dbf_dish"}]
set block [expr {[info exists ::env(HANDOFF_TOP_LEVEL)] ? $::env(HANDOFF_TOP_LEVEL) : "lychee_dbf"}]
set tag "$level $corner $mode"
set failures 0

proc fail {message} {
  puts "FAIL $::tag: $message"
  incr ::failures
}

proc stop {message} {
  puts "ERROR $::tag: $message"
  exit 2
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty file $path"
  }
  return $path
}

# One step with its messages captured. An error or any warning fails it.
proc quiet_step {what script} {
  if {[catch {tee -quiet -variable ::step_text [list uplevel #0 $script]} message]} {
    fail "$what: $message"
    return 0
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::step_text]
  if {[llength $warnings]} {
    fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    foreach line [lrange $warnings 0 19] {
      puts "  $line"
    }
    return 0
  }
  return 1
}

set macros [dict create \
  $dish {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  $block [list RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $dish]]
if {$level ni [dict keys $macros]} {
  stop "$level is neither the partition $dish nor the top $block"
}
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# Abstracts: the kit's cells, the SRAMs, the partition and the block
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach macro [dict get $macros $level] {
  if {$macro eq $dish} {
    lappend lefs $handoff/lef/$dish.lef
  } else {
    lappend lefs $sram/lef/$macro.lef
  }
}
if {$level eq $block} {
  lappend lefs $handoff/lef/$block.lef
}
foreach lef $lefs {
  need_file $lef
}
if {[quiet_step "reading the LEF files" {
  foreach lef $::lefs {
    read_lef $lef
  }
}]} {
  puts "ok   $tag: [llength $lefs] LEF files read"
}

set db [ord::get_db]
set abstract_pins [dict create]
foreach name [concat [dict get $macros $level] [expr {$level eq $block ? $block : ""}]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "no LEF macro $name"
    continue
  }
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend pins [$term getName]
    }
  }
  dict set abstract_pins $name [lsort $pins]
  set scale [expr {double([$db getDbuPerMicron])}]
  puts [format "ok   %s: LEF macro %s, %.2f x %.2f um, %d signal pins" $tag $name \
    [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}] [llength $pins]]
}

# Timing models of the corner
set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
foreach macro [dict get $macros $level] {
  if {$macro eq $dish} {
    lappend libraries $handoff/lib/${dish}_$corner.lib
  } else {
    lappend libraries $sram/lib/${macro}_$suffix.lib
  }
}
foreach library $libraries {
  need_file $library
}
if {[quiet_step "reading the Liberty files" {
  foreach library $::libraries {
    read_liberty $library
  }
}]} {
  puts "ok   $tag: [join [lmap library $libraries {file tail $library}] {, }] read"
}

# The netlist linked at this corner. The block's own LEF macro has the netlist's name,
# so the block is linked from the netlist and compared with its abstract by pin names.
need_file $handoff/netlist/$level.v
if {![quiet_step "linking $level" {
  read_verilog $::handoff/netlist/$::level.v
  link_design $::level
}]} {
  stop "the netlist does not link"
}

set references [dict create]
foreach cell [get_cells *] {
  dict incr references [get_property $cell ref_name]
}
set unresolved {}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]] == 0 || [$db findMaster $reference] eq "NULL"} {
    lappend unresolved $reference
  }
}
if {[llength $unresolved]} {
  fail "cells without a Liberty model at $corner or a LEF macro: [lrange $unresolved 0 9]"
}
set counts {}
foreach macro [dict get $macros $level] {
  lappend counts "[expr {[dict exists $references $macro] ? [dict get $references $macro] : 0}] $macro"
}
if {$level eq $block && (![dict exists $references $dish] || [dict get $references $dish] != 4)} {
  fail "the block does not hold four instances of the partition $dish"
}
if {![llength $unresolved]} {
  puts "ok   $tag: $level linked with the $corner models, [dict size $references] cell types,\
[llength [get_cells *]] instances ([join $counts {, }])"
}

# Pins of each abstract against the netlist
proc bit_names {objects} {
  return [lsort [lmap object $objects {get_full_name $object}]]
}

if {$level eq $block} {
  set ports [bit_names [get_ports *]]
  if {$ports ne [dict get $abstract_pins $block]} {
    fail "the block's LEF pins and the netlist's ports differ"
  } else {
    puts "ok   $tag: the block's LEF has the netlist's [llength $ports] ports"
  }
  set instance [lindex [get_cells -filter "ref_name == $dish" *] 0]
  set pins [lmap pin [bit_names [get_pins -of_objects $instance]] {string range $pin [string length [get_full_name $instance]/] end}]
  if {[lsort $pins] ne [dict get $abstract_pins $dish]} {
    fail "the partition's Liberty pins and its LEF pins differ"
  } else {
    puts "ok   $tag: the partition's Liberty and LEF agree on [llength $pins] pins"
  }
}

# Parasitics of the corner, read once per corner with the functional constraints
if {$mode eq "func"} {
  set spef [need_file $handoff/spef/${level}_$corner.spef]
  if {[quiet_step "reading [file tail $spef]" {
    read_spef $::spef
  }]} {
    puts "ok   $tag: [file tail $spef] read, every name found in the netlist"
  }
}

# Constraints of the mode, as sign-off reads them
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set sdc [need_file $handoff/sdc/$level.$mode.sdc]
if {[quiet_step "reading [file tail $sdc]" {
  read_sdc $::sdc
}]} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    fail "[file tail $sdc] defines no clock"
  } else {
    puts "ok   $tag: [file tail $sdc] read without a missing object, clocks [join $clocks {, }]"
  }
}

if {$failures} {
  stop "$failures failures"
}
puts "DONE"
