read_db $::env(DFS_IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# signal routing and cells, without the supply grid or fill
save_image -area [list 0 0 $width $height] -width [expr { round(5 * $width) }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(DFS_IMAGE_PNG)
