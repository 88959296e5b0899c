# Clock tree and repair at both corners

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(INPUT_DB)

# Time scan shift first, whose hold checks at the ports the functional constraints drop
# The functional constraints are read after it and replace every delay it sets, so no shift exception remains.
set ::env(SIGNOFF_MODE) shift
read_constraints
bar_withdrawn
stage_hook cts
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the middle of a pin or a cell
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put a buffer at every port that meets logic, because sign-off asks for one at each port that switches
proc port_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  regexp {^(BUF|INV|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [port_buffered $net]} {
    continue
  }
  # Keep the port on its own net and move the logic behind the buffer, so the port's net keeps its name
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [box_centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Keep the top's output buffers as built, because area recovery took some down to HB1xp67 on route_12 and the
  # top's share of a modulator output then passed the 100 ps that the slice's budget leaves it.
  # Keep every slice port buffer, because the repair below removed the one on rst_n in route_33 and left the port
  # on the reset bypass's gate.
  if {$::env(LEVEL) eq "dpe_slice" || [$bterm getIoType] eq "OUTPUT"} {
    $buffer setDoNotTouch 1
  }
  incr index
}
puts "cts: $index ports given a buffer"

# Rebuffer the nets behind the new port buffers, since one of them may now drive a whole fanout tree
# Keep 20% of each slew limit in hand, because sign-off's extraction read 348 ps where these estimates met 320.
# Free the test inputs first, because under case analysis the scan enable's tree carries no slew and goes unrepaired.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20
freeze_test_trees 1

# Take the SRAM clock pins off their net, or the tree builder gives them a macro tree of their own
# The slices stay on the tree as sinks, so their own insertion delay is balanced out.
set memories {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend memories [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $memories] SRAM clock pins taken off the tree"

# Estimate clock wires on M5, whose resistance is well under the platform's clock figure
set_wire_rc -clock -layer M5

# Build the trees from LVT buffers alone, so every leaf keeps the clock's polarity, with the tool's own bounds from its hook
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tool_options [expr {[info exists ::cts_options] ? $::cts_options : {}}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$tool_options

# Find the nets of a tree that drive registers, through buffers only, so no clock gate lies above them
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFFH)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own, tapped from the tree where the SRAM's clock arrives ahead of the
# registers that drive its inputs
# The SRAM views ask 50 ps of hold at every corner, against a register's clock-to-output of about half that at FF.
# Clocked from a leaf's parent, as in release 1.1, the SRAMs' clock came 4 to 20 ps after their drivers' at FF, and
# 793 hold buffers padded their inputs; their read paths had 466 ps of setup slack at SS and their input paths
# 170 ps without the padding. So each SRAM's buffer starts at the parent of the nearest register leaf and climbs
# the tree, one buffer a step, until its clock pin arrives at least the advance below ahead of its drivers' mean at
# SS. A step is 20 to 30 ps at SS, and stopping at the nearest step left three SRAMs 27 to 29 ps ahead, whose inputs
# kept 95 hold buffers.
set sram_advance 40.0
set sram_buffer BUFx12f_ASAP7_75t_L
set index 0
set sram_buffers {}
foreach memory $memories {
  lassign $memory pin net_name
  lassign [box_centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  set best 1e30
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf of $net_name for [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $pin]
  incr index
}
detailed_placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The mean clock arrival at SS of the registers that drive an SRAM's inputs
proc driver_clock_mean {sram} {
  set inputs [get_pins -quiet -filter "direction == input" [$sram getName]/*]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival ne "" && [get_full_name $clock_pin] ne "[$sram getName]/clk"} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts: no register drives [$sram getName]"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
proc sram_arrival {pin} {
  get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise
}
foreach entry $sram_buffers {
  lassign $entry buffer pin
  set sram [$pin getInst]
  set target [expr {[driver_clock_mean $sram] - $sram_advance}]
  set arrival [sram_arrival $pin]
  set steps 0
  while {$arrival > $target} {
    set tap [[$buffer findITerm A] getNet]
    set tap_driver [$tap getFirstOutput]
    if {$tap_driver eq "NULL" || ![regexp {^BUF} [[[$tap_driver getInst] getMaster] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[$tap_driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set arrival [sram_arrival $pin]
    incr steps
  }
  set arrival [sram_arrival $pin]
  puts [format "cts: %s on its own %s, %d steps above the nearest leaf's parent, clocked %+.1f ps from its drivers' mean at SS" \
    [$sram getName] $sram_buffer $steps [expr {$arrival - $target - $sram_advance}]]
}

# Delay each slice's clock pin until the slice's registers meet the top's mean clock arrival at SS
# The tree builder takes a slice's insertion from its view's clock tree path (221 ps at SS, against a mean of 246 ps
# at the slice's registers) and balances it against the top's earliest registers, which left the slices 31 to 48 ps
# early on route_9. The mean that the slice's views were written with stands in for the path.
if {$::env(BLOCK_VIEWS) ne ""} {
  set handle [open $::env(BLOCK_VIEWS)_ss.insertion]
  set slice_insertion [string trim [read $handle]]
  close $handle
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set top_arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match u_slice* [get_full_name $pin]]} {
      lappend top_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / double([llength $top_arrivals])}]
  set pad_master BUFx12f_ASAP7_75t_L
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpe_slice"} {
      continue
    }
    set slice [$inst getName]
    set clock_pin [$inst findITerm clk]
    lassign [box_centre [$clock_pin getBBox]] pin_x pin_y
    set pads 0
    while 1 {
      set offset [expr {[get_property [get_pins $slice/clk] arrival_max_rise] + $slice_insertion - $top_mean}]
      # Stop above -14 ps, so that a pad (21 ps at SS) leaves the slice between -14 and +7 ps, or at eight pads.
      # Once extracted, the slices came 12 ps earlier to 19 ps later than these estimates (route_11, route_12 and
      # route_16), which keeps them within 26 ps of the top's mean.
      if {$offset > -14.0 || $pads == 8} {
        break
      }
      set pad [insert_buffer -buffer_cell $pad_master -load_pins [list $slice/clk] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]] \
        -buffer_name clkpad_${slice}_$pads -net_name clknet_pad_${slice}_$pads]
      set_dont_touch $pad
      detailed_placement
      estimate_parasitics -placement
      incr pads
    }
    set pin_arrival [get_property [get_pins $slice/clk] arrival_max_rise]
    puts [format "cts: %s clocked %+.1f ps from the top's mean of %.1f ps at SS, its pin at %.1f ps behind %d pads" \
      $slice $offset $top_mean $pin_arrival $pads]
  }
}

# Thread the scan chains again leaf by leaf, now that the leaves exist
source $::env(FLOW_DIR)/scan_order.tcl
global_connect
detailed_placement

# Time the ports from the built tree, and repair hold in scan shift at both corners
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1
}
# Repair only the hold that the placement estimates miss outright, since the hold margin that sign-off needs is
# set after routing, on extracted parasitics. Release 1.1 kept 15 ps in hand here in the slice and 12 ps at the top,
# which padded scan neighbours under one leaf whose hold the routed slice met with 14 ps or more unpadded.
set hold_margin 0
repair_timing -hold -hold_margin $hold_margin

# Repair setup and hold in the functional mode
set ::env(SIGNOFF_MODE) func
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup_margin 20 -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Report slack at each corner, the trees and the cells
estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
