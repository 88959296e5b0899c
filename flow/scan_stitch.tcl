# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set clock_chains 4
set ring_chain 4

# Find the port or clock net that drives a clock pin, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  if {$anchor eq ""} {
    return
  }
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Sort the scan flops by the clock that reaches them
set flops [dict create clk {} ring_clk {}]
set sync_second {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  set name [$inst getName]
  if {[regsub {(^|\.)second((\\?\[[0-9]+\\?\])?(\$_DFF_P_)?)$} $name {\1first\2} first]} {
    dict set sync_second $first $inst
    continue
  }
  dict lappend flops $root $inst
}
puts "scan_stitch: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops ring_clk]] ring_clk flops,\
  [dict size $sync_second] synchronizer second stages"

# Order a strip down its west half and back up its east half
proc strip_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 2]
  }
  return $order
}

# Follow each synchronizer's first stage with its own second stage
proc with_seconds {order seconds} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend result [dict get $seconds [$inst getName]]
    }
  }
  return $result
}

# Cut the clk flops into strips west to east, one a chain
set points {}
foreach inst [dict get $flops clk] {
  lappend points [list [lindex [$inst getLocation] 0] $inst]
}
set points [lsort -integer -index 0 $points]
set count [llength $points]
set chains {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  set strip {}
  foreach point [lrange $points $first $last] {
    lappend strip [lindex $point 1]
  }
  lappend chains [list clk [with_seconds [strip_order $strip] $sync_second]]
}
lappend chains [list ring_clk [with_seconds [strip_order [dict get $flops ring_clk]] $sync_second]]

# Read each slice's chain lengths at the top
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpe_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -index 0 $slices]
set slice_lengths [lrepeat 5 0]
if {[llength $slices] > 0 && [file exists $::env(BLOCK_CHAINS)]} {
  set handle [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain ([0-9]+) \S+ length ([0-9]+)} $line -> chain length]} {
      lset slice_lengths $chain $length
    }
  }
  close $handle
}

# Splice each chain's own flops between scan_in and what read it, with a lockup latch ahead of each slice
set report [open $::env(OUT)/scan_chains.txt w]
set clock_nets [dict create clk [$block findNet clk] ring_clk [$block findNet ring_clk]]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

proc add_lockup {name clock_net data anchor} {
  set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  [$latch findITerm Q] connect $output
  place_beside $latch $anchor
  return $output
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock order
  set clock_net [dict get $clock_nets $clock]
  set input [net_of_port "scan_in\[$chain\]"]
  set readers {}
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 0} {
    error "scan_stitch: scan_in\[$chain\] drives nothing to splice the chain into"
  }

  # Thread the own flops, then hand the chain to the old readers
  set signal $input
  set anchor ""
  foreach inst $order {
    [$inst findITerm SI] connect $signal
    set signal [output_net $inst QN "scan_${chain}_[$inst getId]"]
    set anchor $inst
  }
  set lockups 0
  if {[llength $slices] > 0} {
    set signal [add_lockup "scan_lockup_${chain}_[lindex $slices 0 0]" $clock_net $signal $anchor]
    incr lockups
  }
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $signal
  }

  # Hold each later slice's input for half a cycle behind the one before
  # The latch goes on the readers of the slice before's scan_out, ahead of the gate that holds the next slice's input low outside shift.
  foreach before [lrange $slices 0 end-1] slice [lrange $slices 1 end] {
    set data [[[lindex $before 1] findITerm "scan_out\[$chain\]"] getNet]
    set readers {}
    foreach iterm [$data getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] == 0} {
      error "scan_stitch: [lindex $before 0] scan_out\[$chain\] drives nothing"
    }
    set latched [add_lockup "scan_lockup_${chain}_[lindex $slice 0]" $clock_net $data [lindex $slice 1]]
    foreach iterm $readers {
      $iterm disconnect
      $iterm connect $latched
    }
    incr lockups
  }

  set length [expr {[llength $order] + [llength $slices] * [lindex $slice_lengths $chain]}]
  set inversion [expr {$length % 2 ? "inverted" : "true"}]
  set ends [expr {[llength $order] ? "first [[lindex $order 0] getName] last [[lindex $order end] getName]" : "no own flops"}]
  puts $report "chain $chain $clock length $length $inversion lockups $lockups $ends"
  puts "scan_stitch: chain $chain on $clock, $length flops, $inversion, $lockups lockup latches"
}
close $report
