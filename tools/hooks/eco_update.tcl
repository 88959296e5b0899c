# Netlist update on the routed slice
# The update keeps the cells and wires that still serve, places, repairs and routes globally what the new netlist
# brings, and takes the fillers out. Its repair keeps 30 ps of setup in hand, because detailed routing took the first
# ECO's 10 ps down to 3 ps.
update_layout -top dpe_slice -setup_margin 10 -repair_args {-setup_margin 30 -hold_margin 10} \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] $::env(ECO_NETLIST)
