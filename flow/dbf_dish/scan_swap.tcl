# Swap every flop for its scan twin, with scan_en on SCE and SCD left for the stitch
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![dict exists $scan_twins $old_name]} {
    continue
  }
  set new_master [$db findMaster [dict get $scan_twins $old_name]]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]} {
    incr remaining
    utl::warn FLW 102 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 103 "$swapped flops swapped for scan flops, $remaining left without"
