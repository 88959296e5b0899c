# Scan chains ordered by clock leaf, after the clock tree
#
# Placement stitches the chains by location, before any tree exists, so neighbours on a chain can sit under leaves
# that the tree clocks apart, and every picosecond between them costs hold buffering in shift. Once the tree is
# built, this script takes each chain's own flops off it and threads them again:
#   1. It finds every chain's own flops by following the chain from its scan input, and the pin that takes the
#      chain on past them (the gate ahead of the scan output in the slice, the lockup latch ahead of the first slice
#      at the top). Chain count, chain lengths, ports and the top's lockup latches stay as placement made them, so
#      the slice's scan ports and the top's chain description stay valid.
#   2. It groups the flops of each clock by the leaf net that clocks them. A synchronizer's second stage stays right
#      behind its first stage, as at placement.
#   3. It orders the leaves along a path through the core: columns from west to east, down one column and up the
#      next, by each leaf's centre. Inside a leaf it goes from each flop to the nearest one not yet taken.
#   4. It cuts that order into the clock's chains, west to east, each at its length from placement.
#   5. Where two neighbours sit under different leaves whose clock arrival at the slow corner differs by more than
#      the bound below, it puts a lockup latch on the earlier leaf between them.
# It writes each chain's description to 4_cts_scan_chains.txt, in the form of the placement's.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# A later capture than this at the slow corner gets a lockup latch; the placement-stitched chains of release 1.1
# had neighbours within +/-36 ps at FF at the top, and a direct connection between flops on one leaf had 14 ps of
# hold slack or more at FF in the slice.
set lockup_bound 30.0
set leaf_columns_per_chain 2

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

# The pins that a net reaches through buffers and inverters, with the count of inverters on the way
# Timing repair at placement may move a scan input behind a pair of inverters, so a chain's next flop can sit
# behind two of them. Returns pairs of an input iterm and the parity of inverters ahead of it.
proc readers_through_repeaters {net} {
  set readers {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[is_inverter $inst]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        lappend readers [list $iterm $parity]
      }
    }
  }
  return $readers
}

# The output iterm that drives a net, followed back through buffers and inverters, with the inverters' parity
proc driver_through_repeaters {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $parity]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      return [list $driver $parity]
    }
  }
  return [list "" $parity]
}

# Follow one chain from its scan input: the net at its first flop's SI, its own flops, and the pin after them
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set net $head
  set head_net ""
  while 1 {
    set next ""
    foreach reader [readers_through_repeaters $net] {
      lassign $reader iterm parity
      if {$parity == 0 && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
        if {$next ne ""} {
          error "scan_order: chain $chain branches after [expr {[llength $flops] ? [[lindex $flops end] getName] : "its input"}]"
        }
        set next $iterm
      }
    }
    if {$next eq ""} {
      break
    }
    if {$head_net eq ""} {
      set head_net [$next getNet]
    }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan_order: chain $chain loops"
    }
  }
  if {[llength $flops] == 0} {
    return [list "" {} ""]
  }
  # The pin that takes the chain on: what reads the last flop's output, other than functional logic, found by
  # walking back from the chain's far end (the lockup latch ahead of the first slice, or the scan output)
  set last [lindex $flops end]
  set latch ""
  foreach inst [$block getInsts] {
    if {[string match "scan_lockup_${chain}_*" [$inst getName]]} {
      lassign [driver_through_repeaters [[$inst findITerm D] getNet]] driver parity
      if {$driver ne "" && $parity == 0 && [$driver getInst] eq $last} {
        set latch [$inst findITerm D]
      }
    }
  }
  if {$latch ne ""} {
    return [list $head_net $flops $latch]
  }
  lassign [driver_through_repeaters [[$block findBTerm "scan_out\[$chain\]"] getNet]] gate parity
  if {$gate eq ""} {
    error "scan_order: chain $chain: nothing drives scan_out\[$chain\]"
  }
  foreach iterm [[$gate getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [driver_through_repeaters [$iterm getNet]] driver parity
    if {$driver ne "" && $parity == 0 && [$driver getInst] eq $last} {
      return [list $head_net $flops $iterm]
    }
  }
  error "scan_order: chain $chain: the last flop [$last getName] reaches neither a lockup latch nor scan_out\[$chain\]"
}

# Read the placement's chain descriptions
set described [dict create]
set handle [open $::env(OUT)/scan_chains.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {![regexp {^chain ([0-9]+) (\S+) length ([0-9]+) (\S+) lockups ([0-9]+)} $line -> chain clock length inversion lockups]} {
    error "scan_order: can't read '$line' in scan_chains.txt"
  }
  dict set described $chain [list $clock $length $inversion $lockups]
}
close $handle

# Take each chain's own flops, with the net at its head and the pin at its tail
set chains [dict create]
set total 0
dict for {chain description} $described {
  lassign [trace_chain $chain] head flops tail
  if {[llength $flops] == 0} {
    error "scan_order: chain $chain has no own flops"
  }
  dict set chains $chain [list [lindex $description 0] $head $flops $tail]
  incr total [llength $flops]
}
set old_steps 0
dict for {chain entry} $chains {
  set flops [lindex $entry 2]
  foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
    incr old_steps [expr {[[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]}]
  }
}
puts "scan_order: [dict size $chains] chains hold $total own flops; as stitched at placement,\
  $old_steps of [expr {$total - [dict size $chains]}] neighbours sit on different leaves"

# Clock arrival at each flop, with the tree built, at the slow corner
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

# Group the flops of each clock into units (a synchronizer's stages stay together) and the units by leaf
proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}
set by_clock [dict create]
set units [dict create]
dict for {chain entry} $chains {
  lassign $entry clock head flops tail
  set previous ""
  foreach inst $flops {
    set name [$inst getName]
    # A second stage follows its first on the chain as stitched; keep the two as one unit
    if {$previous ne "" && [regsub {(^|\.)second((\\?\[[0-9]+\\?\])?(\$_DFF_P_)?)$} $name {\1first\2} first] \
        && $first eq [$previous getName]} {
      dict set units [$previous getName] [list $previous $inst]
      set previous ""
      continue
    }
    dict set units $name [list $inst]
    dict lappend by_clock $clock $name
    set previous $inst
  }
}

# Order one clock's units: leaves along a snake through columns, flops inside a leaf nearest first
proc order_units {names columns} {
  set core [[ord::get_db_block] getCoreArea]
  set leaves [dict create]
  foreach name $names {
    set unit [dict get $::units $name]
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $name
  }
  set places {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach name $members {
      lassign [centre [lindex [dict get $::units $name] 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set width [expr {max(1, [$core xMax] - [$core xMin])}]
    set column [expr {min($columns - 1, int(double($x - [$core xMin]) * $columns / $width))}]
    # Down the even columns, up the odd ones
    set key [expr {$column % 2 ? $y : -$y}]
    lappend places [list $column $key $leaf]
  }
  # lsort is stable, so the second sort keeps the first one's order inside a column
  set places [lsort -integer -index 1 $places]
  set places [lsort -integer -index 0 $places]
  set order {}
  set here ""
  foreach place $places {
    set pending [dict get $leaves [lindex $place 2]]
    while {[llength $pending] > 0} {
      set best 0
      if {$here ne ""} {
        set best_distance ""
        for {set i 0} {$i < [llength $pending]} {incr i} {
          lassign [centre [lindex [dict get $::units [lindex $pending $i]] 0]] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
      }
      set name [lindex $pending $best]
      set pending [lreplace $pending $best $best]
      lappend order $name
      set here [centre [lindex [dict get $::units $name] end]]
    }
  }
  return $order
}

# Cut a clock's order into its chains at their lengths; a unit of two that would overrun a chain waits for the next
proc cut_order {order lengths} {
  set pieces {}
  foreach length $lengths {
    set piece {}
    set size 0
    set waiting {}
    while {$size < $length} {
      if {[llength $order] == 0} {
        error "scan_order: the flops ran out before the chains were full"
      }
      set index 0
      while {$index < [llength $order] && \
          $size + [llength [dict get $::units [lindex $order $index]]] > $length} {
        incr index
      }
      if {$index == [llength $order]} {
        error "scan_order: no unit fits the last [expr {$length - $size}] places of a chain"
      }
      set name [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend piece $name
      incr size [llength [dict get $::units $name]]
    }
    lappend pieces $piece
  }
  if {[llength $order] > 0} {
    error "scan_order: [llength $order] units left over after the chains were full"
  }
  return $pieces
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set new_lockups 0
set leaf_steps 0
set report [open $::env(OUT)/4_cts_scan_chains.txt w]
set taken_off 0
foreach clock [lsort [dict keys $by_clock]] {
  set clock_chains [lsort -integer [lmap {chain entry} $chains {expr {[lindex $entry 0] eq $clock ? $chain : [continue]}}]]
  set lengths [lmap chain $clock_chains {llength [lindex [dict get $chains $chain] 2]}]
  set columns [expr {max(1, [llength $clock_chains] * $leaf_columns_per_chain)}]
  set order [order_units [dict get $by_clock $clock] $columns]
  foreach chain $clock_chains piece [cut_order $order $lengths] {
    lassign [dict get $chains $chain] clock head old tail
    set flops {}
    foreach name $piece {
      lappend flops {*}[dict get $units $name]
    }
    # Take every own flop's scan input and the tail off their nets, then thread them in the new order
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    $tail disconnect
    set signal $head
    set previous ""
    foreach inst $flops {
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr leaf_steps
        set difference [expr {[clock_arrival $inst] - [clock_arrival $previous]}]
        if {$difference > $lockup_bound} {
          set latch [odb::dbInst_create $block $latch_master "scan_lockup_leaf_${chain}_$new_lockups"]
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm D] connect $signal
          set signal [odb::dbNet_create $block "scan_lockup_leaf_${chain}_${new_lockups}_q"]
          [$latch findITerm Q] connect $signal
          $latch setLocation {*}[$inst getLocation]
          $latch setPlacementStatus PLACED
          incr new_lockups
        }
      }
      [$inst findITerm SI] connect $signal
      # A flop whose output feeds nothing but the chain may have no net there yet
      set signal [[$inst findITerm QN] getNet]
      if {$signal eq "NULL"} {
        set signal [odb::dbNet_create $block "scan_${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $signal
      }
      set previous $inst
    }
    $tail connect $signal
    lassign [dict get $described $chain] clock length inversion lockups
    puts $report "chain $chain $clock length $length $inversion lockups $lockups first [[lindex $flops 0] getName]\
      last [[lindex $flops end] getName]"
  }
}
close $report

# Take off the buffers and inverters that served only the old scan connections
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      continue
    }
    # Only a buffer whose output net holds nothing else is idle
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

set neighbours [expr {$total - [dict size $chains]}]
puts "scan_order: $total flops threaded again leaf by leaf; $leaf_steps of $neighbours neighbours on different leaves,\
  $new_lockups lockup latches added, $removed idle buffers taken off"
