# Clock arrival difference between each scan flop and the register that feeds its scan input
# A measurement for the records, not a pass or fail check: it reads the final netlists in scan shift at one corner,
# takes the worst hold path into every scan input, and counts how far the capturing flop's clock arrives after the
# launching register's.

source $::env(CHECKS_DIR)/flat_design.tcl
set blocks [split [string trim $::env(BLOCK_INSTANCES)]]

# Name the level that a pin belongs to
proc level_of {name} {
  foreach block $::blocks {
    if {[string match "$block/*" $name]} {
      return $block
    }
  }
  return top
}

# The scan input of every scan flop
set scan_inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  lappend scan_inputs [get_pins [get_full_name $cell]/SI]
}
if {[llength $scan_inputs] == 0} {
  error "scan_skew: $label: no scan flop found"
}

# Worst hold path into each scan input, launched by a register on the same clock
# The path's points can't be read past the first thousand paths, so the launching register comes from its start.
set rows {}
set unmatched 0
set paths [find_timing_paths -to $scan_inputs -path_delay min -group_path_count [llength $scan_inputs] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
  set start [get_property $path startpoint]
  set end_name [get_full_name [get_property $path endpoint]]
  # A path from a port has no launching register
  if {[get_property $start is_port]} {
    incr unmatched
    continue
  }
  set launch_pin [get_pins -quiet [file dirname [get_full_name $start]]/CLK]
  if {[llength $launch_pin] != 1} {
    error "scan_skew: $label: no clock pin beside [get_full_name $start], the start of the path into $end_name"
  }
  set launch [get_property $launch_pin arrival_max_rise]
  set capture [get_property [get_pins [file dirname $end_name]/CLK] arrival_max_rise]
  lappend rows [list [level_of $end_name] [expr {$capture - $launch}] [get_property $path slack] $end_name]
}
puts [format "scan_skew: %s: %d scan inputs, %d hold paths from registers, %d from ports" $label \
  [llength $scan_inputs] [llength $rows] $unmatched]

# Write every pair, then a histogram by level in 5 ps bins
set handle [open $::env(OUT)/scan_skew_[string tolower $corner].txt w]
foreach row $rows {
  puts $handle [format "%s %.1f %.1f %s" {*}$row]
}
close $handle
foreach level [concat top $blocks] {
  set differences {}
  set slacks {}
  foreach row $rows {
    if {[lindex $row 0] eq $level} {
      lappend differences [lindex $row 1]
      lappend slacks [lindex $row 2]
    }
  }
  if {[llength $differences] == 0} {
    continue
  }
  set sorted [lsort -real $differences]
  set count [llength $sorted]
  set bins [dict create]
  foreach difference $sorted {
    set bin [expr {int(floor($difference / 5.0)) * 5}]
    dict incr bins $bin
  }
  set median [lindex $sorted [expr {$count / 2}]]
  set p90 [lindex $sorted [expr {int($count * 0.9)}]]
  puts [format "scan_skew: %s: %s: %d pairs, capture minus launch: min %.1f, median %.1f, 90th %.1f, max %.1f ps;\
    hold slack min %.1f ps" $label $level $count [lindex $sorted 0] $median $p90 [lindex $sorted end] \
    [tcl::mathfunc::min {*}$slacks]]
  foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "scan_skew: %s: %s: %+4d to %+4d ps: %d" $label $level $bin [expr {$bin + 5}] [dict get $bins $bin]]
  }
}
