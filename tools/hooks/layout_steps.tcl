# Steps that only laypnr's own commands and options do, for the flow's hooks and reports

# wire estimates that foretell extraction
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# extracted wires straight to the timer
proc extract_for_timer {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# setup and hold repair on extracted wires, changed nets routed again
proc repair_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# layer range of single nets
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
