# Buffers at the clk_dsp root, until the tree's earliest and latest pins sit either side of
# the aim inside the partition's window at the slow corner. The tree builder balances but
# cannot aim at an insertion delay, and the chain is common to every leaf, so skew stays.
source $::env(DISH_FLOW_DIR)/clock_sinks.tcl
lassign $::env(DISH_DSP_TREE_WINDOW) window_low window_high
set centre $::env(DISH_DSP_ROOT_AIM)
set cell $::env(DISH_DSP_ROOT_CELL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port [$block findBTerm clk_dsp]
set pin_box [$port getBBox]
set location [list [expr {[$pin_box xMin] / double($dbu) - 10.0}] [expr {[$pin_box yMin] / double($dbu)}]]

estimate_parasitics -placement
lassign [::dish_clock_spread [::dish_clock_arrivals clk_dsp slow]] low high mean
utl::info FLW 601 [format "clk_dsp tree before the root delay: %.3f to %.3f ns, mean %.3f" $low $high $mean]

set step 0.1
set added 0
while {($centre - ($low + $high) / 2) > $step / 2} {
  if {$added >= $::env(DISH_DSP_ROOT_MAX_CELLS)} {
    utl::error FLW 602 "clk_dsp still short of its window after $added root buffers"
  }
  set net [$port getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
    -buffer_name clk_dsp_root_delay -net_name clk_dsp_root_net
  incr added
  estimate_parasitics -placement
  set before [expr {($low + $high) / 2}]
  lassign [::dish_clock_spread [::dish_clock_arrivals clk_dsp slow]] low high mean
  set step [expr {max(0.02, ($low + $high) / 2 - $before)}]
}
utl::info FLW 603 [format "clk_dsp tree after %d root buffers: %.3f to %.3f ns, mean %.3f, aim %.2f in %.2f to %.2f" \
  $added $low $high $mean $centre $window_low $window_high]
