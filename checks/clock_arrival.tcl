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
foreach pin [all_registers -clock clk -clock_pins] {
  dict lappend arrival [level_of $pin] [get_property $pin arrival_max_rise]
}

# Take the top's data ports, without clocks, resets and scan
set quiet [get_ports -quiet {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}]
set quiet_names {}
foreach port $quiet {
  lappend quiet_names [get_full_name $port]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $quiet_names [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $quiet_names [get_full_name $port]] < 0} {
    lappend data_outputs $port
  }
}

# Find port registers: those that take or drive a top port, and block registers that meet the top's logic
set top_outputs {}
set top_inputs {}
foreach pin [all_registers -clock clk -output_pins] {
  if {[level_of $pin] eq "top"} {
    lappend top_outputs $pin
  }
}
foreach pin [all_registers -clock clk -data_pins] {
  if {[level_of $pin] eq "top"} {
    lappend top_inputs $pin
  }
}
set port_clock_pins [dict create]
proc add_register {pin from_top} {
  set level [level_of $pin]
  if {$from_top && $level eq "top"} {
    return
  }
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
    dict set ::port_clock_pins $level [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  add_register $pin 0
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  add_register $pin 0
}
foreach pin [get_fanout -from $top_outputs -endpoints_only -flat] {
  add_register $pin 1
}
foreach pin [get_fanin -to $top_inputs -startpoints_only -flat] {
  add_register $pin 1
}

# Report insertion delay and port register skew per level, and check each level's offset from the top
set top_mean [mean [dict get $arrival top]]
set failures 0
foreach level [concat top $blocks] {
  if {![dict exists $arrival $level] || ![dict exists $port_clock_pins $level]} {
    error "clock_arrival: $label: no clk register or no port register found in $level"
  }
  set level_mean [mean [dict get $arrival $level]]
  set port_arrivals {}
  foreach pin [dict values [dict get $port_clock_pins $level]] {
    lappend port_arrivals [get_property $pin arrival_max_rise]
  }
  set skew [expr {[tcl::mathfunc::max {*}$port_arrivals] - [tcl::mathfunc::min {*}$port_arrivals]}]
  set offset [expr {$level_mean - $top_mean}]
  set verdict [expr {abs($offset) <= $offset_limit ? "PASS" : "FAIL"}]
  incr failures [expr {$verdict eq "FAIL"}]
  puts [format "clock_arrival: %s: %s: insertion %.1f ps over %d registers, %d port registers with skew %.1f ps, offset from the top %+.1f ps (limit %.0f): %s" \
    $label $level $level_mean [llength [dict get $arrival $level]] [llength $port_arrivals] $skew $offset $offset_limit $verdict]
}

if {$failures > 0} {
  error "clock_arrival: $label: $failures levels off the top's mean clock arrival"
}
puts "clock_arrival: $label: PASS"
