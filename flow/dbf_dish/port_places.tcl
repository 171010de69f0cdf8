# Port registers where release 1.2 placed them, held through global placement. The top
# was timed against release 1.2's port arcs, and a register placed elsewhere moves its arc
# by up to a nanosecond. Flop names survive synthesis, so each one is found by name.
set block [ord::get_db_block]
set inputs [get_ports {in_* time_* cfg_* ctl_* wt_*}]
set outputs [get_ports {in_tready cfg_ack cfg_rdata* ctl_idle sum_* tap_*}]

# Registers that a functional input reaches through logic, and those that drive an output
set registers [dict create]
foreach end [get_fanout -from $inputs -endpoints_only -flat] {
  dict set registers [get_full_name [get_cells -of_objects $end]] 1
}
foreach start [get_fanin -to $outputs -startpoints_only -flat] {
  if {[string match */CLK [get_full_name $start]]} {
    dict set registers [get_full_name [get_cells -of_objects $start]] 1
  }
}
set found [dict create]
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set found [$inst getName] $inst
  }
}
set registers $found

# Their places in release 1.2's routed DEF
set stream [open $::env(DISH_PORT_PLACES_DEF)]
set inside 0
set places [dict create]
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
    if {[dict exists $registers $name]} {
      dict set places $name [list $x $y $orient]
    }
  }
}
close $stream

set held 0
dict for {name inst} $registers {
  if {![dict exists $places $name]} {
    utl::warn FLW 621 "port register $name has no place in release 1.2"
    continue
  }
  lassign [dict get $places $name] x y orient
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr held
}
utl::info FLW 622 "$held of [dict size $registers] port registers held where release 1.2 placed them"
if {$held < [dict size $registers] * 0.9} {
  utl::error FLW 623 "too few port registers found in release 1.2's DEF"
}
