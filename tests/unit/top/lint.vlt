`verilator_config
// read-only units keep the plan's register port
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dpe_parser.sv" -match "*csr_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/dpe_dispatch.sv" -match "*csr_wdata*"
// the shared package holds sizes for every level
lint_off -rule UNUSEDPARAM -file "*rtl/common/dpe_pkg.sv"
