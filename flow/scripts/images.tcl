# Placement and congestion pictures

# Read the views and the placed DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells and macros without wiring, then the wiring estimate over them
proc draw_pictures {} {
  set level $::env(LEVEL)
  set out $::env(OUT)
  set block [ord::get_db_block]
  set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set resolution [expr {$width_um / $::env(IMAGE_WIDTH)}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $resolution $out/${level}_placement.png
  puts "images: $out/${level}_placement.png"

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution $out/${level}_congestion.png
  puts "images: $out/${level}_congestion.png"
}

# Run the drawing in the viewer without showing it
gui::show draw_pictures false
