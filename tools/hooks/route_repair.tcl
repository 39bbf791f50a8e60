# Routed repair

# Repair, reroute and extract in rounds, keeping only rounds that gain
repair_routed_timing -rounds 2 -hold_margin 5 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
