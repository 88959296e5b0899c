# Synthesis of one level

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
set reports $::env(SYN_REPORTS)
file mkdir $reports
set_thread_count $::env(SYN_THREADS)

# Read the cells, the macros' views last
read_liberty {*}[env_list SYN_LIBS]
foreach lib [env_list SYN_MACRO_LIBS] {
  read_liberty $lib
}
read_lef {*}[env_list SYN_LEFS]

# Bar the withdrawn cells and those the flow replaces later
set barred {}
set withdrawn [open $::env(SYN_WITHDRAWN)]
foreach line [split [read $withdrawn] "\n"] {
  if {[llength $line] > 0} {
    lappend barred [lindex $line 0]
  }
}
close $withdrawn
set_dont_use [concat $barred [env_list SYN_FLOW_DONT_USE]]
puts "synth: $top: [llength $barred] withdrawn cells barred"

# Read the sources
set rtl_options [list -top $top]
foreach dir [env_list SYN_INCLUDES] {
  lappend rtl_options -include $dir
}
foreach module [env_list SYN_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[env_list SYN_FILES]

# Keep every register as written, and its polarity, for the equivalence checker
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the instantiated clock gates and infer none
set_clock_gating -off
set_keep_hierarchy -none

# Let the constraints source the sign-off's SDC procedures from their folder
read_sdc -read_dir $::env(SYN_SDC_DIR) $::env(SYN_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Keep the reset synchronizers' gates as written, so that case analysis on test_mode blocks rst_n in functional mode
set_dont_touch [get_cells {u_reset_sync u_ring_reset_sync}]

# Keep the stages as hints for the equivalence checker
synthesize -effort [expr {[info exists ::env(SYN_EFFORT)] ? $::env(SYN_EFFORT) : "medium"}] -stages $reports/stages

# Write the netlist and the reports
write_netlist -flat $out
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
puts "synth: $top: wrote $out"
