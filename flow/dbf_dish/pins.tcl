# Pins on the spine-side (east) edge, gathered toward the interface corner in the north-east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer_name $::env(DISH_PIN_LAYER)
set layer [[ord::get_db_tech] findLayer $layer_name]
set track [expr {round($::env(DISH_PIN_TRACK) * $dbu)}]
set pitch [expr {$::env(DISH_PIN_PITCH) * $track}]
set group_gap [expr {$::env(DISH_PIN_GROUP_GAP) * $track}]
set width [expr {[$layer getWidth] / double($dbu)}]
set length [expr {max(1.0, [$layer getArea] / double($dbu * $dbu) / $width)}]
set edge_x [expr {[$die xMax] / double($dbu) - $length / 2}]

proc ::dish_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pin order from the corner southward, group by group. The input bus keeps the
# top's striping: each byte of tdata, then its keep bit.
set input_bus {}
for {set byte 0} {$byte < 8} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend input_bus "in_tdata\[$bit\]"
  }
  lappend input_bus "in_tkeep\[$byte\]"
}
set input_half [expr {[llength $input_bus] / 2}]

set groups [list \
  clock_dsp [list clk_dsp] \
  configuration [lreverse [concat [::dish_ports cfg_req] [::dish_ports cfg_we] [::dish_ports cfg_addr*] \
                   [::dish_ports cfg_wdata*] [::dish_ports cfg_ack] [::dish_ports cfg_rdata*]]] \
  time [lreverse [concat [::dish_ports time_sample*] [::dish_ports time_phase] [::dish_ports time_swap]]] \
  weights [lreverse [concat [::dish_ports wt_valid] [::dish_ports wt_sel*] [::dish_ports wt_data*]]] \
  taps [lreverse [concat [::dish_ports tap_valid] [::dish_ports tap_pol] [::dish_ports tap_data*]]] \
  sums [lreverse [concat [::dish_ports sum_valid] [::dish_ports sum_beam0_i*] [::dish_ports sum_beam0_q*] \
          [::dish_ports sum_beam1_i*] [::dish_ports sum_beam1_q*]]] \
  control [lreverse [concat [::dish_ports rst_dsp_n] [::dish_ports ctl_*]]] \
  test [lreverse [concat [::dish_ports scan_en] [::dish_ports test_mode] [::dish_ports scan_in*] \
          [::dish_ports scan_out*]]] \
  input_high [lreverse [concat [lrange $input_bus $input_half end] [::dish_ports in_tlast] \
                [::dish_ports in_tvalid] [::dish_ports in_tready]]] \
  clock_pkt [list clk_pkt] \
  input_low [lreverse [concat [::dish_ports rst_pkt_n] [lrange $input_bus 0 [expr {$input_half - 1}]]]] \
]

# Clocks get a group gap on each side, so no signal pin runs beside them
set y [expr {int([$die yMax] - $::env(DISH_PIN_CORNER_CLEARANCE) * $dbu) / $track * $track}]
set placed {}
dict for {group names} $groups {
  foreach name $names {
    if {$name in $placed} {
      utl::error FLW 111 "$name falls in two pin groups"
    }
    place_pin -pin_name $name -layer $layer_name -pin_size [list $length $width] \
      -location [list $edge_x [expr {$y / double($dbu)}]] -force_to_die_boundary
    lappend placed $name
    set y [expr {$y - $pitch}]
  }
  utl::info FLW 112 [format "%-13s %3d pins down to y %.2f um" $group [llength $names] [expr {($y + $pitch) / double($dbu)}]]
  set y [expr {$y - $group_gap + $pitch}]
}

# Every signal port has its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 113 "no pin group for [llength $missing] ports: [lrange $missing 0 9]"
}
