# ==============================================================================
# routed_picture.tcl  Layout picture of the routed database
# ==============================================================================

set repo [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$repo/build/flow/7_final.odb"}]
set picture  [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$repo/doc/images/routed.png"}]
read_db $database

# Cells, signal routing and the clock nets on top
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::fit
}
append view "\nsave_image -width 1400 {$picture}"
gui::show $view false
puts "routed picture: $picture"
