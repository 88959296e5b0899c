`verilator_config
// the shared package holds sizes for every level
lint_off -rule UNUSEDPARAM -file "*/rtl/common/dpe_pkg.sv"
// spare bits of the flow table and link entries
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/dpe_queue_lists.sv" -match "*table_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/dpe_queue_read.sv" -match "*walk_data*"
