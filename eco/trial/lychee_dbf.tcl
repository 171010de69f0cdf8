# Metal revision 1, and the packer's output enable through a register stage of spare cells
# (lychee_dbf.patch)

# REVISION bit 0: its load moves from the tie-low cell to the spare tie-high beside it
set tie [find_cell {*u_metal_revision0*u_tie}]
set revision [new_net eco_metal_revision0]
set revision_loads [loads [[$tie findITerm L_LO] getNet]]
reconnect [$block findInst spare_revision_0] L_HI $revision
foreach load $revision_loads {
  reconnect [$load getInst] [[$load getMTerm] getName] $revision
}

# Registers, macros and partitions that a pin's fan-out reaches through logic
proc fanout_registers {iterm} {
  if {[is_register [$iterm getInst]]} {
    return [list [[$iterm getInst] getName]]
  }
  set found {}
  set seen {}
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [loads [$output getNet]] {
        set next [$load getInst]
        if {[dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[is_register $next]} {
          lappend found [$next getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# The enable's loads in the packer, found behind its buffers by the registers they reach
set source [find_cell {u_control.output_enable$*}]
set reference [find_cell {u_packer.in_packet$*}]
set packer_loads {}
set nets [list [[$source findITerm Q] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
      continue
    }
    set registers [fanout_registers $load]
    set packer [lsearch -all -glob $registers u_packer.*]
    if {[llength $packer] == 0} {
      continue
    }
    if {[llength $packer] != [llength $registers]} {
      error "[$inst getName] feeds the packer and other registers"
    }
    lappend packer_loads $load
  }
}
if {![llength $packer_loads]} {
  error "no load of [$source getName] in the packer"
}
set enable [lsort -unique [lmap load $packer_loads {[$load getNet] getName}]]
if {[llength $enable] != 1} {
  error "the packer takes the enable from several nets: $enable"
}
set enable [$block findNet $enable]

set cluster [spare_cluster $reference [lmap load $packer_loads {$load getInst}]]
set flop [spare $cluster flop]
set gate [spare $cluster and2]
set buffer [spare $cluster buf]
set diode [spare $cluster diode_0]

# The packer's reset
set reset [reset_net u_packer.* $flop]

# enable_previous, with the cluster's diode on the long enable net beside its inputs
reconnect $flop D $enable
reconnect $flop RESET_B $reset
reconnect $diode A $enable

# enabled = output_enable && enable_previous, driven to the packer's loads
set held [new_net eco_output_enable_held]
set driven [new_net eco_output_enable]
reconnect $gate A $enable
reconnect $gate B [[$flop findITerm Q] getNet]
reconnect $gate X $held
reconnect $buffer A $held
reconnect $buffer X $driven
foreach load $packer_loads {
  reconnect [$load getInst] [[$load getMTerm] getName] $driven
}
