# After the tree: the configuration inputs' buffers held beside their pins, then the
# released partition's root delay, constraints and repair
# The top's budgets for these inputs assume a buffer at each pin. The repair after the tree
# moves cells along late paths, and held only from changes it took some of them 100 to
# 600 um off their pins, which raised a pin's load up to 0.099 pF and made the top's bus
# later than the budget. A firm place keeps them from moves as well.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if {![string match cfg_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 640 "[$bterm getName] drives no single port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  $buffer setDoNotTouch 1
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 641 "$held configuration input buffers held beside their pins"

source $::env(DISH_FLOW_DIR)/post_cts.tcl
