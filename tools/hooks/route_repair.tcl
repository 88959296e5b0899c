# Repair on extracted parasitics after detailed routing

# Aim hold at the margin that the flow sets for the level (::routed_hold_margin), measured as the gap between this
# repair's end and sign-off's reading. The tool reroutes and extracts again after each round, and undoes a round that
# loses. Where the flow asks for it (::routed_recover), it gives setup slack over its margin back for area in the
# first round.
set recover [expr {$::routed_recover ? "-recover" : ""}]
repair_routed_timing -rounds 3 -hold_margin $::routed_hold_margin {*}$recover \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
