# Layout picture

set platform $::env(PLATFORM_DIR)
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
read_def $::env(PICTURE_DEF)

# Draw cells, macros and the top straps, without signal wires
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false

# Give the area, because an offscreen window has no size of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE)
exit
