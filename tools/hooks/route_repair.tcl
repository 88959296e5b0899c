# Repair on extracted parasitics after detailed routing

# Aim hold at the margin that the flow sets for the level (::routed_hold_margin), measured as the gap between this
# repair's end and sign-off's reading. The tool reroutes and extracts again after each round, and undoes a round that
# loses. It gives no setup slack back for area, which took the slice's functional setup from +60.0 to +0.9 ps and
# slowed its reset tree on a trial layout.
repair_routed_timing -rounds 3 -hold_margin $::routed_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
