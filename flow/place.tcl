# Placement with timing repair

source $::env(FLOW_DIR)/platform.tcl
load_design
bar_cells
run_hook place
set top_layer [expr {$::env(LEVEL) eq "dpe_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set density 0.68

# Place once to find where the flops sit, then stitch the chains by location
global_placement -density $density -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Place again with timing and the chains in
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
save_stage 3_1_global

# Stop on a timing end without constraint
if {![check_setup -unconstrained_endpoints]} {
  error "place: unconstrained endpoints"
}

# Buffer long and heavy nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
save_stage 3_2_repair

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.01
detailed_placement
check_placement

# Stop on a supply that misses a legalized cell or macro
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net does not reach every cell"
  }
}

# Report slack and the cells
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT)/3_place_paths.rpt
save_stage 3_place
write_verilog $::env(OUT)/3_place.v
