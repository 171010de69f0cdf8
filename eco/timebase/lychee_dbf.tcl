# The timebase's second ends at a count of 67,499,999 or more, and the metal revision is 1
# (lychee_dbf.patch). ECO_FORM is direct (the compare on count, in the cycle that takes it)
# or registered (the compare on next_count into a spare flop, a cycle earlier).
set form $::env(ECO_FORM)
if {$form ni {direct registered}} {
  error "ECO_FORM is $form, not direct or registered"
}

# Timebase registers by bit
set timebase [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_control\.(count|next_count|next_seconds)\\?\[(\d+)\\?\]} [$inst getName] -> name bit] && [is_register $inst]} {
    dict set timebase $name $bit $inst
  }
}
foreach name {count next_count next_seconds} {
  if {![dict exists $timebase $name] || [dict size [dict get $timebase $name]] != 32} {
    error "the timebase's $name register is not 32 flops in the base layers"
  }
}

proc timebase_flop {name bit} {
  dict get $::timebase $name $bit
}

# Combinational fan-in: the registers and ports that reach a net
set sources_of [dict create]
proc net_sources {net} {
  set key [$net getName]
  if {[dict exists $::sources_of $key]} {
    return [dict get $::sources_of $key]
  }
  dict set ::sources_of $key {}
  if {[llength [$net getBTerms]]} {
    set found [list port:[[lindex [$net getBTerms] 0] getName]]
  } else {
    set inst [[driver $net] getInst]
    if {[is_register $inst]} {
      set found [list [$inst getName]]
    } else {
      set found {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[net_sources [$iterm getNet]]
        }
      }
      set found [lsort -unique $found]
    }
  }
  dict set ::sources_of $key $found
  return $found
}

proc cone_nets {net} {
  set cone {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $cone [$net getName]]} {
      continue
    }
    dict set cone [$net getName] $net
    if {[llength [$net getBTerms]]} {
      continue
    }
    set inst [[driver $net] getInst]
    if {[is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cone
}

# The select: one net, a function of all 32 count flops alone, in the fan-in of the
# next_seconds and next_count flops (design review, finding N4)
set count_flops [lsort [lmap bit [dict keys [dict get $timebase count]] {[timebase_flop count $bit] getName}]]
set in_cones [dict create]
set targets {}
foreach name {next_seconds next_count} {
  foreach bit [lsort -integer [dict keys [dict get $timebase $name]]] {
    set flop [timebase_flop $name $bit]
    lappend targets $flop
    dict for {key net} [cone_nets [[$flop findITerm D] getNet]] {
      dict lappend in_cones $key [$flop getName]
    }
  }
}
set candidates {}
dict for {key flops} $in_cones {
  set net [$block findNet $key]
  if {[llength $flops] < 32 || [llength [$net getBTerms]] || [is_register [[driver $net] getInst]]} {
    continue
  }
  if {[lsort [net_sources $net]] eq $count_flops} {
    lappend candidates [list [llength $flops] $key]
  }
}
if {![llength $candidates]} {
  error "no net of the count alone reaches the next_seconds and next_count flops: the select is folded into their cones, so the change is not metal-only within the planned spare capacity"
}
set candidates [lsort -decreasing -integer -index 0 $candidates]
set reach [lindex $candidates 0 0]
set widest [lsearch -all -inline -index 0 $candidates $reach]
if {[llength $widest] != 1} {
  error "[llength $widest] nets of the count alone reach $reach flops: [lmap item $widest {lindex $item 1}]"
}
set select [$block findNet [lindex $widest 0 1]]
set select_driver [driver $select]
set without [lmap flop $targets {
  if {[$flop getName] in [dict get $in_cones [$select getName]]} {
    continue
  }
  $flop getName
}]
puts "eco: select [$select getName], driven by [[$select_driver getInst] getName] ([[[$select_driver getInst] getMaster] getName]), in the fan-in of $reach of [llength $targets] flops; not in [join $without {, }]"
foreach load [loads $select] {
  puts "eco: select load [[$load getInst] getName]/[[$load getMTerm] getName] ([[[$load getInst] getMaster] getName])"
}

# Timing of the timebase's paths, with every path from count and next_count
proc eco_report {stage} {
  set stream [open $::env(REPORTS_DIR)/eco_paths.rpt a]
  puts $stream "# $stage"
  set groups [list \
    count [get_pins -hierarchical u_control.count*/CLK] \
    next_count [get_pins -hierarchical u_control.next_count*/CLK] \
    select [get_nets [$::select getName]]]
  if {[$::block findNet eco_second_end] ne "NULL"} {
    lappend groups second_end [get_nets eco_second_end]
  }
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      foreach {name objects} $groups {
        if {$name in {select second_end}} {
          set paths [find_timing_paths -path_delay $side -scenes $corner -through $objects -sort_by_slack]
        } else {
          set paths [find_timing_paths -path_delay $side -scenes $corner -from $objects -sort_by_slack]
        }
        if {[llength $paths]} {
          set path [lindex $paths 0]
          puts $stream [format "%-5s %-5s %-11s %7.3f ns  %s -> %s" $corner $check $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        } else {
          puts $stream [format "%-5s %-5s %-11s no path" $corner $check $name]
        }
      }
    }
  }
  close $stream
  if {$stage eq "after"} {
    foreach corner {slow fast} side {max min} {
      report_checks -path_delay $side -scenes $corner -through [get_nets eco_second_end] -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
        > $::env(REPORTS_DIR)/eco_second_end_$corner.rpt
    }
  }
}

# Timing before the change, on the base's own wires
extract_for_timer $::env(RCX_RULES)
eco_report before

# A flop outside the select's reach whose count bit enters through an inverter: the wrap
# and the increment agree on that bit at 67,499,999, not at a larger count
set bit_fixes {}
foreach name $without {
  if {![regexp {^u_control\.next_count\\?\[(\d+)\\?\]} $name -> bit]} {
    error "$name does not depend on the select, and only a bit of next_count may"
  }
  set flop [timebase_flop next_count $bit]
  set count_q [[[timebase_flop count $bit] findITerm Q] getNet]
  set cone [cone_nets [[$flop findITerm D] getNet]]
  set cells {}
  dict for {key net} $cone {
    if {![llength [$net getBTerms]] && ![is_register [[driver $net] getInst]]} {
      lappend cells [[[driver $net] getInst] getName]
    }
  }
  set entries {}
  dict for {key net} $cone {
    if {[llength [$net getBTerms]] || $key eq [$count_q getName]} {
      continue
    }
    set inst [[driver $net] getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [[[$inst findITerm A] getNet] getName] ne [$count_q getName]} {
      continue
    }
    foreach load [loads $net] {
      if {[[$load getInst] getName] in $cells} {
        lappend entries $load
      }
    }
  }
  if {[llength $entries] != 1} {
    error "count\[$bit\] enters the cone of [$flop getName] through [llength $entries] inverted pins, not one"
  }
  lappend bit_fixes [list $bit [lindex $entries 0]]
  puts "eco: [$flop getName] takes the inverted count\[$bit\] at [[[lindex $entries 0] getInst] getName]/[[[lindex $entries 0] getMTerm] getName]"
}

# The compare, count >= 0x0405F7DF, as gates: output, kind, group, inputs. c and n name bits
# of count and next_count; the direct form reuses the synthesized equality, so bits 4 to 0
# drop out. The wide terms are groups of their own, the serial core is the group core.
if {$form eq "direct"} {
  set gates {
    {n1 nand2 d c10 c9}
    {n2 nand2 d c8 c7}
    {x nor2 d n1 n2}
    {y and2 d c6 c5}
    {y1n a21oi core x y c11}
    {m1 nand2 c c16 c15}
    {m2 nand2 c c14 c13}
    {m12 nor2 c m1 m2}
    {cn nand2 c m12 c12}
    {c17n inv core c17}
    {y2 o21ai core cn y1n c17n}
    {p1 nor2 b c25 c24}
    {p2 nor2 b c23 c22}
    {p3 nor2 b c21 c20}
    {q1 and2 b p1 p2}
    {q2 nand2 b q1 p3}
    {b or2 b c19 q2}
    {y3n a21oi core c18 y2 b}
    {r1 nor2 a c31 c30}
    {r2 nor2 a c29 c28}
    {r12 and2 a r1 r2}
    {s nor2 a c27 select}
    {aen and2 a r12 s}
    {c26n inv core c26}
    {end o21ai core c26n y3n aen}
  }} else {
  set gates {
    {e1 nand2 e n4 n3}
    {e2 nand2 e n2 n1}
    {e3 nor2 e e1 e2}
    {z1n a21oi core e3 n0 n5}
    {d1 nand2 d n10 n9}
    {d2 nand2 d n8 n7}
    {d12 nor2 d d1 d2}
    {dn nand2 d d12 n6}
    {n11n inv core n11}
    {z2 o21ai core dn z1n n11n}
    {c1 nand2 c n16 n15}
    {c2 nand2 c n14 n13}
    {c12 nor2 c c1 c2}
    {c and2 c c12 n12}
    {z3n a21oi core c z2 n17}
    {b1 nor2 b n25 n24}
    {b2 nor2 b n23 n22}
    {b3 nor2 b n21 n20}
    {b12 nand2 b b1 b2}
    {b5 nor2 b b12 n19}
    {bn and2 b b5 b3}
    {n18n inv core n18}
    {z4 o21ai core n18n z3n bn}
    {a1 nor2 a n31 n30}
    {a2 nor2 a n29 n28}
    {a12 nand2 a a1 a2}
    {a or2 a a12 n27}
    {t and2 core n26 z4}
    {end or2 core a t}
  }
}

# Ways to make each gate from a cluster's spares: cell, pins for the inputs, pins held at
# the cluster's tie-high or tie-low, output pin
set ways {
  nand2 {{nand2 {A B} {} Y} {a21oi {A1 A2} {B1 low} Y} {o21ai {A1 B1} {A2 low} Y}}
  nor2 {{nor2 {A B} {} Y} {o21ai {A1 A2} {B1 high} Y} {a21oi {A1 B1} {A2 high} Y}}
  and2 {{and2 {A B} {} X} {mux2 {S A1} {A0 low} X}}
  or2 {{or2 {A B} {} X} {mux2 {S A0} {A1 high} X}}
  inv {{inv {A} {} Y} {xor2 {A} {B high} X} {xnor2 {A} {B low} X} {nand2 {A} {B high} Y} {nor2 {A} {B low} Y}}
  a21oi {{a21oi {A1 A2 B1} {} Y}}
  o21ai {{o21ai {A1 A2 B1} {} Y}}
  buf {{buf {A} {} X}}
}

# Spare gates still unused: every input on its cluster's ties, the output open
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand2|nor2|inv|and2|or2|a21oi|o21ai|mux2|xor2|xnor2|buf)(_\d)?$} [$inst getName] -> cluster kind]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set unused 0
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}

proc point {inst} {
  centre $inst
}

# Net and place of each input
set nets [dict create]
set places [dict create]
foreach bit [dict keys [dict get $timebase count]] {
  foreach {prefix name} {c count n next_count} {
    set flop [timebase_flop $name $bit]
    dict set nets $prefix$bit [[$flop findITerm Q] getNet]
    dict set places $prefix$bit [point $flop]
  }
}
dict set nets select $select
dict set places select [point [$select_driver getInst]]

# The spare flop of the registered form: free, on the count's own clock, nearest the
# select's loads
set select_loads [loads $select]
if {$form eq "registered"} {
  set cluster [spare_cluster [timebase_flop count 0] [lmap load $select_loads {$load getInst}]]
  set flop [spare $cluster flop]
}

# Where each group is made: a wide term beside its count bits, the serial core beside the
# flop or the select's loads
set anchors [dict create]
foreach gate $gates {
  lassign $gate output kind group
  foreach input [lrange $gate 3 end] {
    if {[regexp {^[cn]\d+$} $input] && $group ne "core"} {
      dict lappend anchors $group [dict get $places $input]
    }
  }
}
dict for {group points} $anchors {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  dict set anchors $group [list $x $y]
}
if {$form eq "registered"} {
  dict set anchors core [point $flop]
} else {
  set x 0.0
  set y 0.0
  foreach load $select_loads {
    lassign [point [$load getInst]] px py
    set x [expr {$x + $px / double([llength $select_loads])}]
    set y [expr {$y + $py / double([llength $select_loads])}]
  }
  dict set anchors core [list $x $y]
}

# Each gate on the free spare nearest its group's place, a spare of its own kind before
# one that stands in for it
set used {}
foreach gate $gates {
  set inputs [lassign $gate output kind group]
  lassign [dict get $anchors $group] x y
  foreach input $inputs {
    if {![dict exists $nets $input]} {
      error "gate $output reads $input before it is made"
    }
  }
  set best {}
  set rank 0
  foreach way [dict get $ways $kind] {
    set cell [lindex $way 0]
    if {[dict exists $free $cell]} {
      foreach inst [dict get $free $cell] {
        lassign [point $inst] ix iy
        set cost [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu) + 40.0 * $rank}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $inst $way]
        }
      }
    }
    incr rank
  }
  if {![llength $best]} {
    error "no free spare can make $kind $output"
  }
  lassign $best cost inst way
  lassign $way cell pins held out
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $inst]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set net [new_net eco_compare_$output]
  foreach pin $pins input $inputs {
    reconnect $inst $pin [dict get $nets $input]
  }
  foreach {pin level} $held {
    reconnect $inst $pin [$block findNet spare_${cluster}_$level]
  }
  reconnect $inst $out $net
  dict set nets $output $net
  dict set places $output [point $inst]
  lappend used [list $output $kind [$inst getName]]
  puts [format "eco: %-5s %-5s %-4s on %s" $output $kind $group [$inst getName]]
}

# The second's end, buffered to the select's loads
set end [dict get $nets end]
set ends [new_net eco_second_end]
if {$form eq "registered"} {
  # The spare flop holds next_count >= 67,499,999, so it holds count >= 67,499,999 in the
  # cycle that takes the select
  reconnect $flop D $end
  reconnect $flop RESET_B [reset_net u_control.* $flop]
  set end [[$flop findITerm Q] getNet]
  lappend used [list register flop [$flop getName]]
}
set buffer_way [lindex [dict get $ways buf] 0]
set best {}
foreach inst [dict get $free buf] {
  set distance [distance_um $inst [[driver $end] getInst]]
  if {![llength $best] || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
set buffer [lindex $best 1]
regexp {^spare_(\d+)_} [$buffer getName] -> cluster
reconnect $buffer A $end
reconnect $buffer X $ends
lappend used [list buffer buf [$buffer getName]]
foreach load $select_loads {
  reconnect [$load getInst] [[$load getMTerm] getName] $ends
}

# The bits outside the select: the inverted count bit also held low at the second's end
foreach fix $bit_fixes {
  lassign $fix bit entry
  set count_q [dict get $nets c$bit]
  set best {}
  foreach way [dict get $ways nor2] {
    set cell [lindex $way 0]
    if {![dict exists $free $cell]} {
      continue
    }
    foreach inst [dict get $free $cell] {
      set distance [distance_um $inst [$entry getInst]]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $inst $way]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  lassign $best distance inst way
  lassign $way cell pins held out
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $inst]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set net [new_net eco_count_bit$bit]
  reconnect $inst [lindex $pins 0] $count_q
  reconnect $inst [lindex $pins 1] $ends
  foreach {pin level} $held {
    reconnect $inst $pin [$block findNet spare_${cluster}_$level]
  }
  reconnect $inst $out $net
  reconnect [$entry getInst] [[$entry getMTerm] getName] $net
  lappend used [list bit$bit nor2 [$inst getName]]
}

# REVISION bit 0: its load moves from the tie-low cell to the spare tie-high beside it
set tie [find_cell {*u_metal_revision0*u_tie}]
set revision [new_net eco_metal_revision0]
set revision_loads [loads [[$tie findITerm L_LO] getNet]]
reconnect [$block findInst spare_revision_0] L_HI $revision
foreach load $revision_loads {
  reconnect [$load getInst] [[$load getMTerm] getName] $revision
}
lappend used [list revision tiehi spare_revision_0]

# The spares that the change takes, for the spare check and the record
set stream [open $::env(REPORTS_DIR)/eco_spares.txt w]
foreach item $used {
  puts $stream [join $item \t]
}
close $stream
