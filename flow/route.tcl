# Routing, fill and the final database

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
bar_withdrawn
stage_hook route
set top_layer [expr {$::env(LEVEL) eq "dpe_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Route globally and report where it crowds
global_route -congestion_report_file $::env(OUT)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, load and timing on the global routes at both corners, rerouting only what moved
# Repair slew with the test inputs free, as in the clock tree stage, and time the functional mode again after it.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
read_constraints
estimate_parasitics -global_routing
repair_timing -setup_margin 10 -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_stage 5_1_grt

# Route in detail
detailed_route -output_drc $::env(OUT)/5_2_route_drc.rpt -verbose 1
write_stage 5_2_route

# Fill every gap in the rows with plain fillers
# Decap cells are left out, because after routing their M1 can break the spacing to wires.
filler_placement [lmap flavor {R L SL} {format FILLER*_ASAP7_75t_%s $flavor}]
global_connect
check_placement
write_stage 6_final
write_verilog $::env(OUT)/6_final.v

# Extract the routed wires and report slack at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/6_final.spef
read_spef $::env(OUT)/6_final.spef
report_stage 6_final
