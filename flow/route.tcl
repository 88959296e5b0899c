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
freeze_test_trees 0
repair_design -slew_margin 20
freeze_test_trees 1

# Repair setup on global routes in the slice, and nothing at the top, whose clock tree read 110 ps later there than
# once extracted on route_9, so that its setup repair padded ends for hold against a clock that was not there.
# Hold waits for the extracted routes in both levels, where the clock is as routed.
read_constraints
estimate_parasitics -global_routing
if {$::env(LEVEL) ne "dpe_top"} {
  repair_timing -setup -setup_margin 10
}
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

# Take hold buffers off the top's outputs that miss setup once routed, or whose path from a slice pin takes more than
# the 100 ps that the slice's budget leaves the top, as far as hold keeps 30 ps without them
# On route_9 the modulator outputs carried 144 ps more hold padding than the routed top needed at FF, which left setup
# 14 ps short at SS.
if {$::env(LEVEL) eq "dpe_top"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT)/5_2_route.spef
  read_spef -corner slow $::env(OUT)/5_2_route.spef
  read_spef -corner fast $::env(OUT)/5_2_route.spef
  set spare_buffers {}
  foreach port [all_outputs] {
    set setup_end [find_timing_paths -to $port -path_delay max -corner slow]
    if {$setup_end eq ""} {
      continue
    }
    set slice_arrival ""
    foreach point [get_property $setup_end points] {
      set port_arrival [get_property $point arrival]
      if {[string match u_slice*/mod_* [get_full_name [get_property $point pin]]]} {
        set slice_arrival $port_arrival
      }
    }
    set share [expr {$slice_arrival eq "" ? 0 : $port_arrival - $slice_arrival}]
    if {[get_property $setup_end slack] >= 10 && $share <= 100} {
      continue
    }
    set hold_end [find_timing_paths -to $port -path_delay min -corner fast]
    set spare [expr {[get_property $hold_end slack] - 30}]
    set input_arrival {}
    foreach point [get_property $hold_end points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold[0-9]+)/A$} $pin -> inst]} {
        set input_arrival [get_property $point arrival]
      } elseif {[regexp {^(hold[0-9]+)/Y$} $pin -> inst] && $input_arrival ne ""} {
        set delay [expr {[get_property $point arrival] - $input_arrival}]
        if {$delay <= $spare} {
          lappend spare_buffers $inst
          set spare [expr {$spare - $delay}]
        }
        set input_arrival {}
      }
    }
  }
  puts "route: [llength $spare_buffers] hold buffers taken off the outputs"
  if {[llength $spare_buffers] > 0} {
    set block [ord::get_db_block]
    set touched_nets {}
    foreach name $spare_buffers {
      foreach pin {A Y} {
        lappend touched_nets [[[$block findInst $name] findITerm $pin] getNet] getName]
      }
    }
    # Free the output port buffers while the hold buffers beside them go, since the tool keeps both nets of a buffer
    # next to a frozen cell.
    set frozen_ports [lsearch -all -inline -glob [lmap inst [$block getInsts] {
      expr {[$inst isDoNotTouch] && [string match port_buffer_* [$inst getName]] ? [$inst getName] : ""}
    }] port_buffer_*]
    foreach name $frozen_ports {
      [$block findInst $name] setDoNotTouch 0
    }
    global_route -start_incremental
    remove_buffers {*}$spare_buffers
    foreach name $frozen_ports {
      [$block findInst $name] setDoNotTouch 1
    }
    detailed_placement
    foreach name [lsort -unique $touched_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT)/5_3_eco_drc.rpt -verbose 1
  }
}

write_stage 5_3_routed
