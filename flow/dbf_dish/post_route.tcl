# Setup and hold on extracted wires, with the changed nets routed again. Hold into the
# SRAMs' inputs, 1 ns of library hold at the slow corner, loses its global-route margin
# once the wires are extracted. The extraction here is nominal, so both repairs keep a
# margin for sign-off's corners.
source $::env(LAYOUT_STEPS_TCL)
repair_on_extracted_wires $::env(DISH_ROUTED_SETUP_MARGIN) $::env(DISH_ROUTED_HOLD_MARGIN) $::env(DISH_EXTRACTION_RULES)
