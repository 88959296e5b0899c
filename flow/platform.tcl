# Kit views, wire values and withdrawn cells

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}

# Read one corner, the slow one unless told
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty $lib
}

# Load a stage, or the netlist at the first
proc load_design {} {
  if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
  }
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

# Bar the withdrawn cells from every repair, and the flops that have no scan twin
proc bar_cells {} {
  set barred {}
  set handle [open $::env(WITHDRAWN)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] > 0} {
      lappend barred [lindex $line 0]
    }
  }
  close $handle
  set_dont_use $barred
  set_dont_use $::env(FLOW_DONT_USE)
  puts "platform: [llength $barred] withdrawn cells barred"
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
  puts "stage: wrote $::env(OUT)/$name.odb"
}

# Source the tool's own settings for a stage, where it has any
proc run_hook {stage} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$stage.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$stage.tcl]
  }
}

# Write the constraints that the views are timed from: without the driving cells, which would count into every arc,
# and with scan_en free, so the view keeps its scan arcs and the top can time the lockup latches after each slice
proc write_view_constraints {path} {
  set source [open $::env(SDC)]
  set constraints [open $path w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell|^\s*set_case_analysis.*scan_en} $line]} {
      puts $constraints $line
    }
  }
  close $source
  close $constraints
}
