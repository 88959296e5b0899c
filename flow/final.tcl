# Fill, final database and reports

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
write_final
