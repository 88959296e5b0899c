# Functional ECO on the routed slice

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints
bar_withdrawn
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Take on the new netlist, place and repair what it brings, and route it globally (the tool's own update, in the hook)
stage_hook eco_update
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the net at the head of a clock net's tree, above its buffers
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Spread the new flops over the nearest leaves of their own tree
# The update hangs the new flops on one or two tree nets near their logic (61 on a leaf that had 11 in the first
# ECO), which put 60 ps on that leaf. A leaf takes up to 24 sinks here, where the start's leaves hold 13 at the median.
set max_sinks 24
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks 0
  set place {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [[$iterm getInst] getLocation]
    } else {
      incr sinks
    }
  }
  if {$place ne ""} {
    dict set leaves [$net getName] [list $place $sinks [tree_root $net]]
  }
}
global_route -start_incremental
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set current [$clock_pin getNet]
  set root [tree_root $current]
  lassign [$inst getLocation] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf place sinks leaf_root
    if {$leaf_root ne $root || ($sinks >= $max_sinks && $name ne [$current getName])} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  if {$best eq "" || [lindex $best 0] eq [$current getName]} {
    continue
  }
  if {[dict exists $leaves [$current getName]]} {
    dict set leaves [$current getName] [lreplace [dict get $leaves [$current getName]] 1 1 \
      [expr {[lindex [dict get $leaves [$current getName]] 1] - 1}]]
  }
  set target [lindex $best 0]
  $clock_pin disconnect
  $clock_pin connect [$block findNet $target]
  dict set leaves $target [lreplace [dict get $leaves $target] 1 1 [expr {[lindex [dict get $leaves $target] 1] + 1}]]
  incr moved
}
puts "eco: $moved new flops moved to the nearest leaf with room"

# Repair slew with the test inputs free
# Case analysis holds scan_en, which hides its nets' slew from repair, and the update hung 111 new flops on one scan
# enable buffer (0.38 ns at SS, against 0.32).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
read_constraints
detailed_placement
global_route -end_incremental

# Name any register whose clock pin the tree does not reach
set off_tree 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    puts "eco: [$inst getName] is clocked from [expr {$net eq "NULL" ? "nothing" : "the clock port"}]"
    incr off_tree
  }
}
puts "eco: $off_tree registers off the clock tree"
write_stage 5_1_eco

# Route the changed nets in detail
detailed_route -output_drc $::env(OUT)/5_2_eco_drc.rpt -verbose 1
write_stage 5_2_eco

# Repair on extracted parasitics
repair_extracted

# Fill, write the final database and netlist, and extract and report it
write_final
