read_db $::env(DFS_IMAGE_ODB)

# cells and partitions, without the supply grid; at coarser steps the cells are not drawn
save_image -resolution 0.2 \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(DFS_IMAGE_PNG)
