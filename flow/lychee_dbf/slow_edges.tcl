# Edges at sign-off's slow wires. Sign-off times the slow corner with the extraction rules'
# capacitance times 1.12 and with the technology LEF's resistance of every cut layer, which
# the layout database leaves at 0. The routed repair sees neither, so a repair buffer that
# drives a long wire can end past a pin's slew limit there (2.516 ns against 2.507 ns on one
# net of 2.8 mm, which the flow's own extraction read at 1.42 ns). Every buffer and inverter
# whose loads see an edge over the bound on such wires is made stronger until they do not.
# On the same wires, a small buffer or inverter that drives a long wire on a path under the
# routed setup margin is made stronger until its own edge is within a tighter bound, since
# the routed repair sizes such chains for the nominal wires alone.

# Each cut layer's resistance from the technology LEF
proc ::set_cut_resistances {lef} {
  set tech [ord::get_db_tech]
  set count 0
  set name ""
  set cut 0
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      set layer [$tech findLayer $name]
      if {$layer ne "NULL"} {
        $layer setResistance $ohms
        incr count
      }
      set cut 0
    } elseif {[regexp {^\s*END (\S+)} $line]} {
      set cut 0
    }
  }
  close $stream
  return $count
}

proc ::scaled_extraction_rules {rules scale path} {
  set in [open $rules]
  set out [open $path w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set scaled [expr {$kind ne "RESOVER"}]
    }
    set fields [regexp -all -inline {\S+} $line]
    if {$scaled && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
    }
    puts $out $line
  }
  close $in
  close $out
}

# Latest edge at any load of a driver's net, at the slow corner
proc ::load_edge {pin} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set edge [get_property $load slew_max]
    if {$edge > $worst} {
      set worst $edge
    }
  }
  return $worst
}

proc ::strengthen_slow_edges {bound} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
      continue
    }
    set output [$inst findITerm [expr {$family eq "sg13g2_inv" ? "Y" : "X"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {[::load_edge $pin] <= $bound} {
      continue
    }
    set old $size
    foreach larger {2 4 8 16} {
      if {$larger <= $size} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [get_lib_cells ${family}_$larger]
      set size $larger
      if {[::load_edge $pin] <= $bound} {
        break
      }
    }
    puts "slow edge [$inst getName]: ${family}_$old to ${family}_$size, latest load edge [format %.3f [::load_edge $pin]] ns"
    incr changed
  }
  return $changed
}

# Buffers and inverters on paths under the margin at the slow corner, until their own edge
# is within the bound
proc ::strengthen_slow_drivers {margin bound} {
  set block [ord::get_db_block]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [get_property $cell ref_name] -> family size]} continue
      dict set drivers [get_full_name $cell] [list $pin $family $size]
    }
  }
  set changed 0
  dict for {name item} $drivers {
    lassign $item pin family size
    set old $size
    foreach larger {2 4 8 16} {
      if {[get_property $pin slew_max] <= $bound} break
      if {$larger <= $size} continue
      replace_cell [get_cells $name] [get_lib_cells ${family}_$larger]
      set size $larger
    }
    if {$size != $old} {
      puts "slow driver $name: ${family}_$old to ${family}_$size, edge [format %.3f [get_property $pin slew_max]] ns"
      incr changed
    }
  }
  return $changed
}
