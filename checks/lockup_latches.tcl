# Lockup latches of the top and what they drive

source $::env(CHECKS_DIR)/flat_design.tcl

# Find every level-sensitive register of the top
set latches [lmap cell [get_cells -quiet -filter "ref_name =~ DLL*" *] {get_full_name $cell}]
if {[llength $latches] == 0} {
  error "lockup_latches: $label: no latch found"
}
puts "lockup_latches: $label: [llength $latches] latches"

# Check in shift that each latch drives scan inputs alone, so no functional path runs through one
# In the functional mode scan_en holds the gates behind the latches, and the paths into them are reported with the time that they borrow.
set failures 0
foreach latch $latches {
  set sources [lmap pin [get_fanin -to [get_pins $latch/D] -startpoints_only -flat] {get_full_name $pin}]
  set ends [lmap pin [get_fanout -from [get_pins $latch/Q] -endpoints_only -flat] {get_full_name $pin}]
  set path [find_timing_paths -to [get_pins $latch/D] -path_delay max]
  set slack [expr {$path eq "" ? "no path" : [format "slack %.1f ps" [get_property $path slack]]}]
  puts [format "lockup_latches: %s: %s from %s to %s, %s" $label $latch \
    [join [lrange $sources 0 1] ", "] [join [lrange $ends 0 1] ", "] $slack]
  set functional [lsearch -all -inline -not -regexp $ends {(/SI$|^scan_out\[[0-9]\]$)}]
  if {$mode eq "shift" && ([llength $functional] > 0 || [llength $ends] == 0)} {
    puts "lockup_latches: $label: $latch drives [llength $functional] other ends, such as [lindex $functional 0]"
    incr failures
  }
}
report_checks -path_delay max -through [lmap latch $latches {get_pins $latch/D}] -group_path_count 40 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $::env(OUT)/lockup_latches_${corner}_$mode.rpt
if {$failures > 0} {
  error "lockup_latches: $label: $failures latches drive other ends than scan inputs"
}
puts "lockup_latches: $label: PASS"
