# Slice abstract for the top

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT_DB)
source $platform/setRC.tcl
file mkdir $::env(OUT)/abstract

# Time the views without the driving cells and with scan_en free
write_view_constraints $::env(OUT)/abstract/no_drivers.sdc
read_sdc $::env(OUT)/abstract/no_drivers.sdc

# Write the outline, pins and blockages, and this corner's timing
# Run one session a corner, because a view written with several corners loaded takes the slow clock-to-output.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(OUT)/abstract/dpe_slice.lef
set view dpe_slice_[string tolower $corner]
write_timing_model -library_name $view $::env(OUT)/abstract/$view.lib
puts "abstract: wrote $::env(OUT)/abstract/$view.lib"
