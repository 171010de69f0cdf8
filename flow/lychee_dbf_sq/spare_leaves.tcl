# Spare flops on clock leaves of at most SPARE_LEAF_SINKS loads
# The antenna rounds after routing put a diode beside each sink pin that they name, and a
# diode is one load more on its leaf. The tree's leaves keep one place free for it
# (CTS_BRANCH_ARGS). A spare flop whose leaf still ends with more loads than the limit moves
# to the nearest leaf of the same tree that has a place free; ::spare_leaves_free returns
# the nets of both leaves, which are then routed again.
proc ::spare_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ::spare_leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net at the root of the tree builder's tree above a leaf: the first one up that no
# buffer of the tree drives
proc ::spare_leaf_root {net} {
  while {1} {
    set driver [::spare_leaf_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc ::spare_leaf_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::spare_leaves_free {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaves of the tree: nets driven by a tree buffer that drive no clock repeater
  set leaves [dict create]
  foreach net [$block getNets] {
    set driver [::spare_leaf_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      dict lappend leaves [[::spare_leaf_root $net] getName] $net
    }
  }

  set touched {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [::spare_leaf_loads $net] <= $limit} {
      continue
    }
    set root [[::spare_leaf_root $net] getName]
    lassign [::spare_leaf_centre $inst] x y
    set best ""
    set best_distance 0
    foreach leaf [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
      if {$leaf eq $net || [::spare_leaf_loads $leaf] >= $limit} {
        continue
      }
      lassign [::spare_leaf_centre [::spare_leaf_driver $leaf]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 970 "[$inst getName] stays on [$net getName]: no leaf with a place free below $root"
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $clock disconnect
    $clock connect $best
    $inst setDoNotTouch $held
    lappend touched $net $best
    utl::info FLW 971 [format "%s from %s (%d loads) to %s, %.1f um from its driver" [$inst getName] [$net getName] \
      [expr {[::spare_leaf_loads $net] + 1}] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  return $touched
}
