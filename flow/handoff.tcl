# Hand-off views of one level at one corner

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $platform/setRC.tcl
set level $::env(LEVEL)
set tag [string tolower $corner]
set views $::env(OUT)
file mkdir $views $::env(WORK)

# Extract the routed wires as the routing stage does
# The platform's rules hold one model, so every corner's SPEF is extracted with the same rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${level}_$tag.spef
write_spef $spef
puts "handoff: wrote $spef"

# Time the model without the driving cells and with scan_en free, as the slice's views are timed
# Read the wires after the constraints, because a load set after them is timed wrongly until they are read again.
set model_constraints $::env(WORK)/${level}_${tag}_model.sdc
write_view_constraints $model_constraints
read_sdc $model_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Write this corner's timing model, the only corner loaded
write_timing_model -library_name ${level}_$tag $views/${level}_$tag.lib
report_clock_latency -digits 1
puts "handoff: wrote $views/${level}_$tag.lib"

# Write the abstract and both netlists once, from the slow session
# Leave the cells without timing (taps and fill) out of the netlist for simulation and timing, and keep them for LVS.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "handoff: wrote $views/$level.lef"
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $views/$level.v
  write_verilog -include_pwr_gnd $views/${level}_lvs.v
  puts "handoff: wrote $views/$level.v without [join $physical {, }]"
  puts "handoff: wrote $views/${level}_lvs.v"
}

# Write each mode's constraints as sign-off reads them at this corner
# The port delays take this corner's register nearest the mean clock arrival as reference pin, so each corner gets a file.
# The first mode replaces the session's default mode and keeps its scene, and each later one needs a scene of its own.
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode {func shift} {
  set_mode $mode
  if {$mode ne "func"} {
    define_scene $mode -mode $mode -liberty $libraries
    read_spef -corner $mode $spef
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  write_sdc $views/${level}_${mode}_$tag.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "handoff: wrote $views/${level}_${mode}_$tag.sdc"
}
