# Timing repair on the extracted wires of a routed design, with its own routing and extraction of what it changed
proc routed_repair {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
