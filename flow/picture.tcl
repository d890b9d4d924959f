source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, SRAMs, pins and the top straps only; the rails would hide the rest
gui::set_display_controls "Layers/*" visible false
set layers {M4 M5 M9}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set layers $::env(PICTURE_LAYERS)
}
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# without an area the offscreen view has no size yet
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}]
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area $area -width $width $::env(PICTURE_PNG)
