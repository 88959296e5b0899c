# Slice views from the routed layout, one corner a session

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT_DB)

# Time the views with the built tree, from the constraints that the placed views are written from as well
# These leave out the driving cells and leave scan_en free, for the reasons given where they are written.
set ::clock_tree_built 1
file mkdir $::env(OUT)/final
write_view_constraints $::env(OUT)/final/no_drivers.sdc
read_sdc $::env(OUT)/final/no_drivers.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(OUT)/6_final.spef

# Write the outline, pins and blockages, and this corner's timing with the tree's insertion delay
write_abstract_lef -bloat_occupied_layers $::env(OUT)/final/dpe_slice.lef
set view dpe_slice_[string tolower $corner]
write_timing_model -library_name $view $::env(OUT)/final/$view.lib
report_clock_latency -digits 1
puts "views: wrote $::env(OUT)/final/$view.lib"

# Write the mean clock arrival at the registers, which the top's tree aims each slice's clock pin by
# The view's clock tree path gives the tree builder the earliest and latest register, not their mean.
set arrivals [lmap pin [all_registers -clock clk -clock_pins] {get_property $pin arrival_max_rise}]
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set handle [open $::env(OUT)/final/$view.insertion w]
puts $handle [format "%.1f" $insertion]
close $handle
puts [format "views: mean clock arrival %.1f ps over %d registers" $insertion [llength $arrivals]]
