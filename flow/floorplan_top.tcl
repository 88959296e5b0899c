# Top floorplan

source $::env(FLOW_DIR)/platform.tcl
load_design
bar_cells
run_hook floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height 0.270
set core_margin 1.08
set slice_channel 5.0
set south_gap 5.0
# Leave about 10 um between the slices and the classifier's ways, where the wires to the dispatch stages run under the ways.
# With 5 um that strip overflowed in detailed routing.
set band_height 65.0

# Snap origins to the site and M5 track grids in x, and to whole rows and M4 tracks in y
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Find the slices west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpe_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -index 0 $slices]
if {[llength $slices] != 4} {
  error "floorplan: [llength $slices] slices found, four expected"
}
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Size the die from the slice row and the top band
set slice_y [snap $south_gap $y_grid]
set edge [snap $slice_channel $x_grid]
set pitch [expr {ceil(($slice_width + $slice_channel) / $x_grid) * $x_grid}]
set die_width [snap [expr {2 * $edge + 3 * $pitch + $slice_width}] $x_grid]
set die_height [snap [expr {$slice_y + $slice_height + $band_height}] $y_grid]
set core_top [expr {$die_height - $core_margin}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl

# Place the slices in a row above the south edge, all R0
set x $edge
foreach slice $slices {
  place_macro -macro_name [lindex $slice 0] -location [list $x $slice_y] -orientation R0
  set x [expr {$x + $pitch}]
}

# Keep logic softly out of the channels beside the slices, whose rows serve taps and repeaters
# Cells placed there reach nothing but along the channel, since the slices block M2 to M6; one run overflowed there.
foreach slice $slices {
  set slice_x [expr {[lindex [[lindex $slice 1] getLocation] 0] / double($dbu)}]
  foreach {x1 x2} [list [expr {$slice_x - $slice_channel - 0.5}] $slice_x \
    [expr {$slice_x + $slice_width}] [expr {$slice_x + $slice_width + $slice_channel + 0.5}]] {
    set x1 [expr {max($x1, 0.0)}]
    set x2 [expr {min($x2, $die_width)}]
    set channel [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($slice_y * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($slice_y + $slice_height) * $dbu)}]]
    $channel setSoft
  }
}

# Place the classifier's ways as two facing pairs under the ingress pins
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend ways [list [$inst getName] $inst]
  }
}
set ways [lsort -index 0 $ways]
if {[llength $ways] != 4} {
  error "floorplan: [llength $ways] classifier ways found, four expected"
}
set way_master [[lindex $ways 0 1] getMaster]
set way_width [expr {[$way_master getWidth] / double($dbu)}]
set way_height [expr {[$way_master getHeight] / double($dbu)}]
set pin_channel 5.0
set parser_gap 21.6
set ingress_strip 10.8
set pair_width [expr {2 * $way_width + $pin_channel}]
set way_x [snap [expr {$die_width / 2.0 - $pair_width - $parser_gap / 2.0}] $x_grid]
set way_y [expr {$core_top - $ingress_strip - $way_height}]
set way_y [expr {floor($way_y / $y_grid) * $y_grid}]
set channels {}
foreach {west east} [list [lindex $ways 0 1] [lindex $ways 1 1] [lindex $ways 2 1] [lindex $ways 3 1]] {
  place_macro -macro_name [$west getName] -location [list $way_x $way_y] -orientation MY
  lappend channels [expr {$way_x + $way_width}]
  place_macro -macro_name [$east getName] -location [list [expr {$way_x + $way_width + $pin_channel}] $way_y] -orientation R0
  set way_x [snap [expr {$way_x + $pair_width + $parser_gap}] $x_grid]
}

# Keep cells out of the ways' pin channels, and softly out of their mouths
set mouth_depth 4.32
set mouth_overhang 2.16
foreach channel_x $channels {
  set x1 [expr {round(($channel_x - $mouth_overhang) * $dbu)}]
  set x2 [expr {round(($channel_x + $pin_channel + $mouth_overhang) * $dbu)}]
  odb::dbBlockage_create $block [expr {round($channel_x * $dbu)}] [expr {round($way_y * $dbu)}] \
    [expr {round(($channel_x + $pin_channel) * $dbu)}] [expr {round(($way_y + $way_height) * $dbu)}]
  foreach {y1 y2} [list [expr {$way_y + $way_height}] [expr {$way_y + $way_height + $mouth_depth}] [expr {$way_y - $mouth_depth}] $way_y] {
    set mouth [odb::dbBlockage_create $block $x1 [expr {round($y1 * $dbu)}] $x2 [expr {round($y2 * $dbu)}]]
    $mouth setSoft
  }
}

# Hold a unit's registers in a box, and let their logic follow them
proc hold_cells {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell matches $pattern"
  }
  puts [format "floorplan: %d cells of %s held in %.1f x %.1f um" $members $name [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Hold each slice's dispatch stage above that slice's dispatch pins, in the middle half of its width
set band_bottom [expr {$slice_y + $slice_height}]
set stage_depth 10.8
foreach slice $slices {
  regexp {([0-9]+)$} [lindex $slice 0] -> index
  set slice_x [expr {[lindex [[lindex $slice 1] getLocation] 0] / double($dbu)}]
  hold_cells dispatch_stage_$index [format {\.g_stage\\?\[%d\\?\]\.} $index] \
    [list [expr {$slice_x + $slice_width / 4.0}] [expr {$band_bottom + $row_height}] \
      [expr {$slice_x + 3.0 * $slice_width / 4.0}] [expr {$band_bottom + $stage_depth}]]
}

# Hold the ingress registers in the strip under their pins
hold_cells ingress {\.u_ingress\.} \
  [list [expr {$die_width / 2.0 - 30.0}] [expr {$way_y + $way_height + $row_height}] [expr {$die_width / 2.0 + 30.0}] $core_top]

# Route signals on M2 to M7, over the slices on M7 alone
set_routing_layers -signal M2-M7 -clock M2-M7

# Insert taps, with rows a row clear of the slices and ways on every side
# A row that ends at a way's edge puts its M1 and M2 rails against the way's blockage, which the router counts as shorts.
# Row pieces stay in the slice channels and at the west and east edges, for taps and for repeaters between the slices.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_height -halo_width_y $row_height -row_min_width 1.0

# Take the taps back out of the ways' pin channels, which the blockage keeps free of cells
set channel_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach channel_x $channels {
    if {$x >= round($channel_x * $dbu) && $x < round(($channel_x + $pin_channel) * $dbu)
        && $y >= round($way_y * $dbu) && $y < round(($way_y + $way_height) * $dbu)} {
      odb::dbInst_destroy $inst
      incr channel_taps
      break
    }
  }
}
puts "floorplan: $channel_taps taps taken out of the pin channels"

# Put each modulator port on the south edge straight beneath its slice's pin
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
foreach slice $slices {
  set inst [lindex $slice 1]
  regexp {([0-9]+)$} [lindex $slice 0] -> index
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regsub {^mod_} $pin "mod${index}_" port]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.168}
  }
}

# Put ingress and the clock north, centred, and the ring and test ports west in the band
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [port_names {ingress_* rst_n}] \
  -region [format "top:%.3f-%.3f" [expr {$middle - 30.0}] [expr {$middle + 30.0}]]
set_io_pin_constraint -pin_names [port_names {ring_* test_mode scan_*}] \
  -region [format "left:%.3f-%.3f" $band_bottom $die_height]
# Spread the pins over their regions, because packed at 0.192 um the ingress pins took the west 15 um of their 60 um
# and left half of the ingress registers over 20 um from them.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.72

source $::env(FLOW_DIR)/pdn_top.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
save_stage 2_floorplan
