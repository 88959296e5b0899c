# Flat timing across the levels

source $::env(CHECKS_DIR)/flat_design.tcl

# Report the worst setup and hold slack, and the paths behind them
set report $::env(OUT)/flat_[string tolower $corner]_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat_timing: %s: setup %.1f ps, hold %.1f ps, paths in %s" $label $setup $hold $report]

# Stop on negative slack, or on no timed path at all
if {$setup > 1e20 || $hold > 1e20} {
  error "flat_timing: $label: no timed path"
}
if {$setup < 0 || $hold < 0} {
  error "flat_timing: $label: negative slack"
}
puts "flat_timing: $label: PASS"
