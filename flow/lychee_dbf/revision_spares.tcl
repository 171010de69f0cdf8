# Each REVISION bit's spare tie back beside its tie, and both fixed there. The legalizer draws
# tie cells towards their loads, which took a bit's tie up to 30 um from its spare, so the
# pair is set once the placement is legal and stays for the later stages. Ties of different
# bits may stand side by side, so a spare takes the nearest free place in the tie's row.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $site_width}]

# Places already taken by fixed ties and spares, as {xMin xMax y}
set taken {}
foreach inst [$block getInsts] {
  if {[string match "*u_metal_revision*u_tie" [$inst getName]]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

proc ::revision_place_free {x width y taken gap} {
  foreach place $taken {
    lassign $place low high row
    if {$row == $y && $x < $high + $gap && $x + $width + $gap > $low} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach spare [$block getInsts] {
  if {![regexp {^spare_revision_(\d+)$} [$spare getName] -> bit]} {
    continue
  }
  set tie ""
  foreach inst [$block getInsts] {
    if {[string match "*u_metal_revision${bit}.*u_tie" [$inst getName]]} {
      set tie $inst
      break
    }
  }
  if {$tie eq ""} {
    utl::error FLW 983 "no REVISION tie for [$spare getName]"
  }
  set box [$tie getBBox]
  set width [[$spare getMaster] getWidth]
  set spot ""
  for {set step 0} {$step < 20 && $spot eq ""} {incr step} {
    foreach x [list [expr {[$box xMax] + $gap + $step * $site_width}] \
                    [expr {[$box xMin] - $gap - $width - $step * $site_width}]] {
      if {[::revision_place_free $x $width [$box yMin] $taken $gap]} {
        set spot $x
        break
      }
    }
  }
  if {$spot eq ""} {
    utl::error FLW 985 "no free place beside [$tie getName] for [$spare getName]"
  }
  $spare setOrient [$tie getOrient]
  $spare setLocation $spot [$box yMin]
  lappend taken [list $spot [expr {$spot + $width}] [$box yMin]]
  $tie setPlacementStatus FIRM
  $spare setPlacementStatus FIRM
  incr moved
}
detailed_placement
utl::info FLW 984 "$moved REVISION spares fixed beside their ties; placement violations [check_placement -verbose]."
