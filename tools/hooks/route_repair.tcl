# Repair on extracted parasitics after detailed routing

# Keep 2 ps of hold in hand, since the top's extracted hold came within 0.1 ps of sign-off's on route_9.
# The tool reroutes and extracts again after each round, and undoes a round that loses.
repair_routed_timing -rounds 2 -hold_margin 2 -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
