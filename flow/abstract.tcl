# Slice abstract for the top

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT_DB)
source $platform/setRC.tcl
file mkdir $::env(OUT)/abstract

# Time the views without the driving cells, which would count into every arc
# Leave scan_en free as well, so the view keeps its scan arcs and the top can time the lockup latches after each slice.
set source [open $::env(SDC)]
set constraints [open $::env(OUT)/abstract/no_drivers.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell|^\s*set_case_analysis.*scan_en} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(OUT)/abstract/no_drivers.sdc

# Write the outline, pins and blockages, and this corner's timing
# Run one session a corner, because a view written with several corners loaded takes the slow clock-to-output.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(OUT)/abstract/dpe_slice.lef
set view dpe_slice_[string tolower $corner]
write_timing_model -library_name $view $::env(OUT)/abstract/$view.lib
puts "abstract: wrote $::env(OUT)/abstract/$view.lib"
