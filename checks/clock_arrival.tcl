# Clock arrival at each level's registers

source $::env(CHECKS_DIR)/flat_design.tcl
set offset_limit 30.0
set blocks [split [string trim $::env(BLOCK_INSTANCES)]]

# Stop on a clock port that still drives the registers without a tree
set clock_loads [llength [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {$clock_loads > 64} {
  error "clock_arrival: $label: clk drives $clock_loads pins directly, so no clock tree is built"
}

# Name the level that a pin belongs to
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach block $::blocks {
    if {[string match "$block/*" $name]} {
      return $block
    }
  }
  return top
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect clock arrival at every clk register, by level
set arrival [dict create]
set clk_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict lappend arrival [level_of $pin] [get_property $pin arrival_max_rise]
  dict set clk_pins [get_full_name $pin] 1
}

# Find each level's port registers on clk: those that take or drive one of its ports, clocks, resets and scan aside
set quiet {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
proc data_pins {level direction} {
  if {$level eq "top"} {
    set pins [get_ports -quiet -filter "direction == $direction" *]
  } else {
    set pins [get_pins -quiet -filter "direction == $direction" $level/*]
  }
  set result {}
  foreach pin $pins {
    set name [lindex [split [get_full_name $pin] /] end]
    set data 1
    foreach pattern $::quiet {
      if {[string match $pattern $name]} {
        set data 0
      }
    }
    if {$data} {
      lappend result $pin
    }
  }
  return $result
}
proc port_registers {level} {
  set clock_pins [dict create]
  set ends {}
  set inputs [data_pins $level input]
  set outputs [data_pins $level output]
  if {[llength $inputs] > 0} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[level_of $pin] ne $level} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      if {[dict exists $::clk_pins [get_full_name $clock_pin]]} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $clock_pins]
}

# Report insertion delay and port register skew per level, and check each level's offset from the top
set top_mean [mean [dict get $arrival top]]
set failures 0
foreach level [concat top $blocks] {
  set port_pins [port_registers $level]
  if {![dict exists $arrival $level] || [llength $port_pins] == 0} {
    error "clock_arrival: $label: no clk register or no port register found in $level"
  }
  set level_mean [mean [dict get $arrival $level]]
  set port_arrivals {}
  foreach pin $port_pins {
    lappend port_arrivals [get_property $pin arrival_max_rise]
  }
  set skew [expr {[tcl::mathfunc::max {*}$port_arrivals] - [tcl::mathfunc::min {*}$port_arrivals]}]
  set offset [expr {$level_mean - $top_mean}]
  set verdict [expr {abs($offset) <= $offset_limit ? "PASS" : "FAIL"}]
  incr failures [expr {$verdict eq "FAIL"}]
  puts [format "clock_arrival: %s: %s: insertion %.1f ps over %d registers, %d port registers with skew %.1f ps, offset from the top %+.1f ps (limit %.0f): %s" \
    $label [expr {$level eq "top" ? $::env(LEVEL) : $level}] $level_mean [llength [dict get $arrival $level]] [llength $port_arrivals] $skew $offset $offset_limit $verdict]
}

if {$failures > 0} {
  error "clock_arrival: $label: $failures levels off the top's mean clock arrival"
}
puts "clock_arrival: $label: PASS"
