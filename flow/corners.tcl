# Both corners for the stages after placement

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, the cells of every flavor, the macros and any block
read_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {R L SL} {format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $flavor}]
set macro_names {fakeram_256x64 fakeram7_256x32 fakeram7_256x34}
foreach lef [concat $cell_lefs [lmap macro $macro_names {format %s/lef/%s.lef $platform $macro}] $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# Load the slow corner for setup and the fast one for hold
# The macros have a typical view alone, which both corners take.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT} {
      set view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib*]] 0]
      read_liberty -corner $corner $view
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block $::env(BLOCK_VIEWS) {
    read_liberty -corner $corner ${block}_[string tolower $tag].lib
  }
}

# Read the constraints and wire values, with the tree in place once built
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, because the platform leaves them at none.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Bar the withdrawn cells and the flops that have no scan twin
proc bar_withdrawn {} {
  set handle [open $::env(WITHDRAWN)]
  set names [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]
  close $handle
  set_dont_use [concat $names $::env(FLOW_DONT_USE)]
  puts "corners: [llength $names] withdrawn cells barred"
}

# Report slack at both corners, the trees and the area, and keep the worst paths
proc report_stage {name} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -digits 1
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -include_internal_latency -digits 1
  }
  report_design_area
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(OUT)/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(OUT)/${name}_hold.rpt
}

# Write a stage's database and DEF
proc write_stage {name} {
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
  puts "stage: wrote $::env(OUT)/$name.odb"
}

# Source the tool's own settings for a stage
proc stage_hook {stage} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$stage.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$stage.tcl]
  }
}

# Freeze or free the buffers and inverters that fan out the test inputs
# Case analysis holds scan_en and test_mode, so timing repair sees no slew on these trees and shrinks their cells:
# on route_11 a post-route repair took a scan_en buffer down to HB1xp67, which left 466 ps of slew at SS.
# The slice's trees stayed within their limit on every run, so the slice is left as it signs off.
proc freeze_test_trees {frozen} {
  if {$::env(LEVEL) ne "dpe_top"} {
    return
  }
  set block [ord::get_db_block]
  set pending [lmap name {scan_en test_mode} {[$block findBTerm $name] getNet}]
  set seen [dict create]
  set count 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch $frozen
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts "corners: [expr {$frozen ? "froze" : "freed"}] $count cells of the test input trees"
}

# Fill every gap in the rows, write the final database and netlist, and extract and report them
proc write_final {} {
  # Decap cells are left out, because after routing their M1 can break the spacing to wires.
  filler_placement [lmap flavor {R L SL} {format FILLER*_ASAP7_75t_%s $flavor}]
  global_connect
  check_placement
  write_stage 6_final
  write_verilog $::env(OUT)/6_final.v

  # Extract the routed wires and report slack at each corner
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(OUT)/6_final.spef
  read_spef $::env(OUT)/6_final.spef
  report_stage 6_final
}
