# Slice floorplan

source $::env(FLOW_DIR)/platform.tcl
load_design
bar_cells
run_hook floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270
set utilization 0.53
set channel_width 5.0
# Core margin that the sizing estimate below assumes; the frozen die sets the margin used
set core_margin 1.08

# Sum the cells as they will stand after the scan swap, and the macros
set cell_area 0.0
set macro_area 0.0
set scan_twin_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L)$}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp $scan_twin_pattern [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Find each macro by its master, and by its instance name where the master is shared
proc find_macro {master pattern} {
  set found {}
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
      if {[regexp -nocase $pattern [$inst getName]]} {
        lappend named $inst
      }
    }
  }
  if {[llength $found] > 1} {
    set found $named
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

# Pair the macros west to east, the pins of each pair facing its channel
set pairs [list \
  [list [find_macro fakeram_256x64 {token|bucket|shaper}] [find_macro fakeram7_256x32 {link}]] \
  [list [find_macro fakeram_256x64 {bank[^0-9]*0}] [find_macro fakeram_256x64 {bank[^0-9]*1}]] \
  [list [find_macro fakeram_256x64 {bank[^0-9]*2}] [find_macro fakeram_256x64 {bank[^0-9]*3}]] \
  [list [find_macro fakeram7_256x34 {head|tail}] [find_macro fakeram_256x64 {flow_?(table|mem)|header}]]]

set band_width 0.0
foreach pair $pairs {
  foreach inst $pair {
    set band_width [expr {$band_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set band_width [expr {$band_width + $channel_width}]
}

# Size the core from the starting utilization, shaped so that the top of four slices comes to 3:1
# The top adds 25.4 um of channels and edges to four slice widths, and 64.3 um of south gap and band to one height.
set tap_area_share 0.004
set top_aspect 3.0
set top_extra_width 25.4
set top_extra_height 64.32
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_area_share)}]
set shape [expr {$top_aspect * ($top_extra_height + 2 * $core_margin) - $top_extra_width - 8 * $core_margin}]
set height_guess [expr {(sqrt($shape * $shape + 16 * $top_aspect * $core_area) - $shape) / (2 * $top_aspect)}]
set core_width [expr {max(ceil($core_area / $height_guess / $site_width), ceil($band_width / $site_width)) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core for %.0f%% %.3f x %.3f um" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_width $core_height]

# Keep the die frozen at RTL freeze (release 1.0), whose outline the top's floorplan and the die area goal take,
# and let the core fill it to a margin of two sites at the west and east edges and one row at the north and south
# The logic has outgrown the core that the sizing above gives inside that die at the first margin, so the core
# margin gives way: the pins stand 84 nm deep at the die's edge, and the top keeps its own rows a row clear of a
# slice, so two sites and one row leave both clear.
set frozen_die {153.036 148.230}
set core_margin_x 0.108
set core_margin_y 0.270
lassign $frozen_die die_width die_height
set sized_core [expr {$core_width * $core_height}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {$sized_core > $core_width * $core_height + 1.0} {
  puts [format "floorplan: the core for %.0f%% exceeds the frozen die's core, which is kept" [expr {100 * $utilization}]]
}
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100 * (($cell_area + $macro_area) / ($core_width * $core_height) + $tap_area_share)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the band across the middle, flush with the core's west and east edges, with equal gaps between the pairs
# A gap is narrower than the shortest row kept, so it holds no cells and leaves M2 to M4 free across the band.
set macro_height [expr {[[[lindex $pairs 0 0] getMaster] getHeight] / double($dbu)}]
# Snap to 2.16 um, a whole number of rows and of M4 tracks, so the macros stay where they are put
set band_grid 2.16
set band_y [expr {round(($core_margin_y + ($core_height - $macro_height) / 2.0) / $band_grid) * $band_grid}]
set pair_gap [expr {floor(($core_width - $band_width) / ([llength $pairs] - 1) / $site_width) * $site_width}]
set x $core_margin_x
set channels {}
foreach pair $pairs {
  lassign $pair west east
  place_macro -macro_name [$west getName] -location [list $x $band_y] -orientation MY
  set x [expr {$x + [[$west getMaster] getWidth] / double($dbu)}]
  lappend channels $x
  set x [expr {$x + $channel_width}]
  place_macro -macro_name [$east getName] -location [list $x $band_y] -orientation R0
  set x [expr {$x + [[$east getMaster] getWidth] / double($dbu) + $pair_gap}]
}
set band_top [expr {$band_y + $macro_height}]

# Keep standard cells only softly out of the pin channels' mouths
set mouth_depth 4.32
set mouth_overhang 2.16
foreach channel_x $channels {
  set x1 [expr {round($channel_x * $dbu)}]
  set x2 [expr {round(($channel_x + $channel_width) * $dbu)}]
  foreach {y1 y2} [list [expr {$band_top}] [expr {$band_top + $mouth_depth}] [expr {$band_y - $mouth_depth}] $band_y] {
    set mouth [odb::dbBlockage_create $block \
      [expr {$x1 - round($mouth_overhang * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {$x2 + round($mouth_overhang * $dbu)}] [expr {round($y2 * $dbu)}]]
    $mouth setSoft
  }
}

# Route signals on M2 to M6
set_routing_layers -signal M2-M6 -clock M2-M6

# Insert taps, keeping rows a row clear of the band
# Rows shorter than a channel and a half are dropped, so the pin channels hold no rows at all.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y $row_height -row_min_width [expr {1.5 * $channel_width}]

# Put dispatch, clock and test on the north edge, the modulator south, the ring west to east
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set middle [expr {$die_width / 2.0}]
set reach [expr {$die_width / 4.0}]
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [port_names {disp_* verdict_* rst_n test_mode scan_*}] \
  -region [format "top:%.3f-%.3f" [expr {$middle - $reach}] [expr {$middle + $reach}]]
set_io_pin_constraint -pin_names [port_names mod_*] \
  -region [format "bottom:%.3f-%.3f" [expr {$middle - $reach}] [expr {$middle + $reach}]]
set_io_pin_constraint -pin_names [port_names {ring_in_* ring_clk ring_rst_n}] -region [format "left:%.3f-%.3f" $band_top $die_height]
set_io_pin_constraint -pin_names [port_names ring_out_*] -region [format "right:%.3f-%.3f" $band_top $die_height]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

source $::env(FLOW_DIR)/pdn_slice.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

report_design_area
save_stage 2_floorplan
