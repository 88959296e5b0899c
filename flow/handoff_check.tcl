# Read-back of one level's hand-off views

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set views $::env(VIEWS)
set corners {ss tt ff}
set_thread_count $::env(THREADS)

# List the layers that boxes lie on
proc box_layers {boxes} {
  lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]
}

# Read the technology, cells, macros, blocks and this level's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_names {fakeram_256x64 fakeram7_256x32 fakeram7_256x34}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_lef $views/$level.lef

# Take the abstract's pins and layers
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "handoff_check: $views/$level.lef holds no macro $level"
}
set signal_pins {}
set supply_pins {}
set signal_boxes {}
set supply_boxes {}
foreach mterm [$master getMTerms] {
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
    lappend supply_boxes {*}$boxes
  } else {
    lappend signal_pins [$mterm getName]
    lappend signal_boxes {*}$boxes
  }
}
set signal_pins [lsort $signal_pins]
set supply_pins [lsort $supply_pins]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "handoff_check: %s.lef is %.3f by %.3f um" $level \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
puts "handoff_check: [llength $signal_pins] signal pins on [box_layers $signal_boxes]"
puts "handoff_check: supply pins $supply_pins on [box_layers $supply_boxes]"
puts "handoff_check: obstructions on [box_layers [$master getObstructions]]"
if {[llength $signal_pins] == 0 || [llength $supply_pins] == 0} {
  error "handoff_check: $views/$level.lef lacks signal or supply pins"
}

# Read every corner's kit views, blocks and this level's model
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block $::env(BLOCK_VIEWS) {
    read_liberty -corner $corner ${block}_$corner.lib
  }
  read_liberty -corner $corner $views/${level}_$corner.lib
}

# Match each model's pins to the abstract's
foreach corner $corners {
  if {[llength [get_lib_cells -quiet ${level}_$corner/$level]] == 0} {
    error "handoff_check: ${level}_$corner.lib holds no cell $level"
  }
  set model_pins [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
  if {$model_pins ne $signal_pins} {
    error "handoff_check: the pins of ${level}_$corner.lib differ from the abstract's"
  }
  puts "handoff_check: ${level}_$corner.lib has [llength $model_pins] pins, as the abstract"
}

# Link the netlist for simulation and timing, and match its ports to the abstract's
read_verilog $views/$level.v
link_design $level
set block [ord::get_db_block]
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {$ports ne $signal_pins} {
  error "handoff_check: the ports of $level.v differ from the abstract's pins"
}
puts "handoff_check: $level.v links with [llength [$block getInsts]] instances and [llength $ports] ports"

# Read each corner's parasitics and each mode's constraints onto it
foreach corner $corners {
  read_spef -corner $corner $views/${level}_$corner.spef
}
report_parasitic_annotation -report_unannotated
foreach mode {func shift} {
  foreach corner $corners {
    set_mode ${mode}_$corner
    read_sdc $views/${level}_${mode}_$corner.sdc
    if {[llength [all_clocks]] == 0} {
      error "handoff_check: ${level}_${mode}_$corner.sdc creates no clock"
    }
    puts "handoff_check: ${level}_${mode}_$corner.sdc has clocks [lmap clock [all_clocks] {get_name $clock}]"
  }
}

# Link the netlist for LVS, which must hold the supplies and the cells without timing
read_verilog $views/${level}_lvs.v
link_design $level
set block [ord::get_db_block]
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {$ports ne [lsort [concat $signal_pins $supply_pins]]} {
  error "handoff_check: the ports of ${level}_lvs.v differ from the abstract's pins"
}
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    dict incr physical $name
  }
}
if {[dict size $physical] == 0} {
  error "handoff_check: ${level}_lvs.v holds no taps or fill"
}
puts "handoff_check: ${level}_lvs.v links with [llength [$block getInsts]] instances, of them without timing: $physical"
puts "handoff_check: $level views read back"
