# Setup and hold on extracted wires, with the changed nets routed again. Hold into the
# SRAMs' inputs, 1 ns of library hold at the slow corner, loses its global-route margin
# once the wires are extracted.
repair_routed_timing -setup_margin 0 -hold_margin $::env(DISH_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(DISH_EXTRACTION_RULES)]
