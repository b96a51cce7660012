read_db $::env(DFS_BUILD)/place.odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false

# offscreen the view has no size of its own, so the area and width are given
# standard cells are drawn only above about 0.2 um a pixel, which the make step then scales down
save_image -area [list 0 0 $width $height] -width [expr { round(5 * $width) }] $::env(DFS_BUILD)/reports/place_full.png
