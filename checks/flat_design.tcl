# Flat design of both levels

source $::env(FLOW_DIR)/platform.tcl
set mode $::env(MODE)

# Read every level's netlist and link from the top
# Keep the hierarchy, because read_spef -path joins a block's nets to the top's at its ports.
foreach netlist [split [string trim $::env(NETLISTS)]] {
  read_verilog $netlist
}
link_design -hier $::env(LEVEL)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)

# Read each block's parasitics under its instances, then the top's
set block_spef [string trim $::env(BLOCK_SPEF)]
set top_spef [string trim $::env(TOP_SPEF)]
set parasitics none
if {$block_spef ne "" || $top_spef ne ""} {
  foreach spef [list $block_spef $top_spef] {
    if {$spef eq "" || ![file exists $spef]} {
      error "flat: parasitics of one level missing, block '$block_spef', top '$top_spef'"
    }
  }
  foreach instance [split [string trim $::env(BLOCK_INSTANCES)]] {
    read_spef -path $instance $block_spef
  }
  read_spef $top_spef
  set parasitics "from $block_spef and $top_spef"
} elseif {$::env(SIGNOFF) eq "1"} {
  error "flat: no parasitics given, and sign-off needs them"
} else {
  puts "flat: no parasitics, so nets have no wire delay and the figures are estimates"
}

# Propagate the clocks once a tree is built
set clocks ideal
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} elseif {$::env(SIGNOFF) eq "1"} {
  error "flat: ideal clocks, and sign-off needs the built tree"
}
set label "$::env(LEVEL) $corner $mode"
puts "flat: $label: parasitics $parasitics, clocks $clocks"
