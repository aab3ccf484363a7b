# Layout picture and congestion map of a stage's database: the placement
# (4_3_place, the default) or the final layout (IMAGE_STAGE=6_final)
set build $::env(BUILD_DIR)
set stage 4_3_place
if {[info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) ne ""} {
  set stage $::env(IMAGE_STAGE)
}
read_db $build/$stage.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# Pictures are 800 pixels wide; save_image needs an explicit area and
# resolution to render without a window.
set resolution [expr {[lindex $area 2] / 800.0}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
# The final layout shows its wires; the placement shows cells only.
gui::set_display_controls "Shape Types/Routing/*" visible [expr {$stage ne "4_3_place"}]
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $build/$stage.png

if {$stage eq "4_3_place"} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -area $area -resolution $resolution $build/4_3_congestion_rudy.png
}
