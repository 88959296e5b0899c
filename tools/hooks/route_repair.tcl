# Repair on extracted parasitics after detailed routing

# Keep 5 ps of hold in hand, since sign-off read the top's hold up to 2.4 ps below this repair's end (route_12 to
# route_16). The tool reroutes and extracts again after each round, and undoes a round that loses.
repair_routed_timing -rounds 2 -hold_margin 5 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
