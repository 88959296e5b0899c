# Repair on extracted routes, one mode a session

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1

# Read this mode's constraints alone
# read_sdc adds to what a session holds, so a second mode read in the same session keeps the first one's exceptions:
# the functional false hold path from rst_n then hid that end from the shift pass on route_24.
set ::env(SIGNOFF_MODE) $::env(MODE)
read_constraints
bar_withdrawn
stage_hook route
set top_layer [expr {$::env(LEVEL) eq "dpe_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Aim hold at +5.0 ps at sign-off plus the most that sign-off has read below the flow's end at the level
# That gap was 5.2 ps in the slice (release 1.1, 13.8 against 8.6 ps) and 2.6 ps at the top (run route_22, 7.8
# against 5.2 ps), each taken with under a picosecond in hand.
set ::routed_hold_margin [expr {$::env(LEVEL) eq "dpe_top" ? 8.5 : 10.5}]
stage_hook route_repair
write_stage 5_4_repair_$::env(MODE)
