# Configuration bus bounded by the partition's budgets, for the top's repairs only
# The partition's view gives its configuration pins setup arcs from its own internal
# paths, which leave the top more time than the budgets that the partition was closed on.
# Left free, the top's repair spends that difference, and each layout spends it in its
# own way, up to 0.9 ns apart. Each configuration pin whose budget is tighter than its
# arc gets a path delay bound that puts its required time at the budget, counted from the
# partition's mean clk_dsp arrival (its pin plus the view's tree at the pin's slew), less
# a margin.
# Sign-off's constraints do not carry these bounds.

# Budget of each configuration input in the partition's functional constraints, with the
# released file that they source read first
proc ::config_budgets {} {
  set budgets [dict create]
  foreach path [list $::env(CONFIG_RELEASED_SDC) $::env(CONFIG_BUDGET_SDC)] {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {[regexp {set dsp_budget \[expr \{([0-9.]+) \* ([0-9.]+)\}\]} $text -> share period]} {
      foreach port {cfg_req cfg_we cfg_addr cfg_wdata} {
        dict set budgets $port [expr {$share * $period}]
      }
    }
    foreach {line value pattern} [regexp -all -line -inline {^set_input_delay \{\*\}\$dsp -max ([0-9.]+) \[get_ports (cfg_\S+)\]$} $text] {
      dict set budgets [string trimright $pattern *] $value
    }
  }
  if {[dict size $budgets] != 4} {
    utl::error FLW 960 "configuration budgets not found in $::env(CONFIG_BUDGET_SDC): $budgets"
  }
  return $budgets
}

# Required time and arrival of the latest path into a pin at the slow corner
proc ::config_pin_timing {pin} {
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [list [expr {$arrival + [get_property $path slack]}] $arrival]
}

# Bounds on every partition's configuration pins, each set anew from the tree as it now
# stands; returns how many were bounded
proc ::config_bound {margin} {
  set budgets [::config_budgets]
  set bounded 0
  set trial 7.407
  foreach dish {0 1 2 3} {
    set clock_pin [get_pins u_dish$dish/clk_dsp]
    set at [::top_arrival $clock_pin slow]
    lassign [::partition_tree_latency $::env(PARTITION_SLOW_LIB) [get_property $clock_pin slew_max]] tree_low tree_high
    set mean [expr {$at + ($tree_low + $tree_high) / 2.0}]
    set worst ""
    foreach pin [get_pins u_dish$dish/cfg_*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      regsub {\[\d+\]$} [get_property $pin lib_pin_name] {} port
      set want [expr {$mean + [dict get $budgets $port] - $margin}]
      unset_path_exceptions -setup -to $pin
      lassign [::config_pin_timing $pin] required arrival
      if {$required eq "" || $required <= $want} {
        continue
      }
      set_max_delay $trial -to $pin
      lassign [::config_pin_timing $pin] trial_required arrival
      set_max_delay [expr {$trial + $want - $trial_required}] -to $pin
      incr bounded
      set slack [expr {$want - $arrival}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    if {$worst ne ""} {
      utl::info FLW 961 [format "u_dish%d: configuration pins bounded from the mean clock at %.3f ns less %.2f ns, worst %s %+.3f ns" \
        $dish $mean $margin [lindex $worst 1] [lindex $worst 0]]
    }
  }
  return $bounded
}
