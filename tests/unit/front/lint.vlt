`verilator_config
// the package serves every unit, so most of its names are unused here
lint_off -rule UNUSEDPARAM -file "*/dpe_pkg.sv"
