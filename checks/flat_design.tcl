# Flat design of both levels

source $::env(FLOW_DIR)/platform.tcl
set mode $::env(MODE)

# Read every level's netlist and link from the top
# Keep the hierarchy, because read_spef -path joins a block's nets to the top's at its ports.
foreach netlist [split [string trim $::env(NETLISTS)]] {
  read_verilog $netlist
}
link_design -hier $::env(LEVEL)

# Read each block's parasitics under its instances, then the top's
# Outside sign-off, a level without parasitics is timed without wires, and the output says so.
set block_spef [string trim $::env(BLOCK_SPEF)]
set top_spef [string trim $::env(TOP_SPEF)]
foreach spef [list $block_spef $top_spef] {
  if {$spef ne "" && ![file exists $spef]} {
    error "flat: no parasitics file $spef"
  }
}
set instances [split [string trim $::env(BLOCK_INSTANCES)]]
set needed [expr {[llength $instances] ? 2 : 1}]
if {$::env(SIGNOFF) eq "1" && ($top_spef eq "" || ($needed == 2 && $block_spef eq ""))} {
  error "flat: parasitics of both levels are needed in sign-off, given block '$block_spef', top '$top_spef'"
}
set parasitics {}
if {$block_spef ne ""} {
  foreach instance $instances {
    read_spef -path $instance $block_spef
  }
  lappend parasitics "blocks from $block_spef"
}
if {$top_spef ne ""} {
  read_spef $top_spef
  lappend parasitics "top from $top_spef"
}
if {[llength $parasitics] < $needed} {
  puts "flat: a level without parasitics has no wire delay, so the figures are estimates"
}
set parasitics [expr {[llength $parasitics] ? [join $parasitics ", "] : "none"}]

# Read the mode's constraints, with the clocks propagated once a tree is built
# Mark the tree as built first, so that the port delays count from the registers' mean clock arrival.
set clocks ideal
set ::env(SIGNOFF_MODE) $mode
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  set clocks propagated
} elseif {$::env(SIGNOFF) eq "1"} {
  error "flat: ideal clocks, and sign-off needs the built tree"
}
read_sdc $::env(SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set label "$::env(LEVEL) $corner $mode"
puts "flat: $label: parasitics $parasitics, clocks $clocks"
