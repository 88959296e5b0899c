`verilator_config
// the shared package holds sizes for every level
lint_off -rule UNUSEDPARAM -file "*/rtl/common/dpe_pkg.sv"
