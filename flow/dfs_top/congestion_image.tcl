source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# the global route is run again on the routed netlist, so the congestion map has data
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area [list 0 0 $width $height] -width [expr { round(4 * $width) }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(DFS_IMAGE_PNG)
