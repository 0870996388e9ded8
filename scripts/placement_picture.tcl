# ==============================================================================
# placement_picture.tcl  Placement picture of the placed database
# ==============================================================================

set repo [file dirname [file dirname [file normalize [info script]]]]
set database [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$repo/build/flow/3_place.odb"}]
set picture  [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$repo/doc/images/placement.png"}]
read_db $database

# Cells coloured by unit, macros and the port strip blockage on top
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Module view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::fit
}
append view "\nsave_image -width 1000 {$picture}"
gui::show $view false
puts "placement picture: $picture"
