# Hand-off netlist and per-corner SPEF of one routed level, from its DEF
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc stop {message} {
  puts "ERROR $message"
  exit 2
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

# Layout
read_lef [need_file $platform/lef/sg13g2_tech.lef]
read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
foreach lef $::env(HANDOFF_MACRO_LEFS) {
  read_lef [need_file $lef]
}
read_def [need_file $::env(HANDOFF_DEF)]

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "the DEF holds [$block getName], not $level"
}

# Netlist, without the cells that have no signal pin (fill)
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
file mkdir $out/netlist $out/spef
write_verilog -remove_cells [lsort -unique $physical] $out/netlist/$level.v.tmp

# Extraction as sign-off does it: the kit's rules, one model, and the via resistances of
# the technology LEF. The rules file holds a single nominal model, so the slow and fast
# corners are the same extraction with its capacitance unit scaled (sign-off's max and
# min RC), and resistance unchanged.
set rules [need_file $::env(HANDOFF_EXTRACTION_RULES)]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set nominal $out/spef/$level.nominal.tmp
write_spef $nominal
need_file $nominal

proc write_scaled {from to scale} {
  set source [open $from r]
  set target [open $to w]
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
      puts $target [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    stop "no *C_UNIT line in the header of $from"
  }
  fcopy $source $target
  close $source
  close $target
}

foreach {corner scale} $::env(HANDOFF_CAP_SCALE) {
  write_scaled $nominal $out/spef/${level}_$corner.spef.tmp $scale
  file rename -force $out/spef/${level}_$corner.spef.tmp $out/spef/${level}_$corner.spef
  puts "SPEF $level $corner capacitance x $scale"
}
file delete $nominal
file rename -force $out/netlist/$level.v.tmp $out/netlist/$level.v
puts "DONE $level: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
