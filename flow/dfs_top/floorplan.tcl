# partitions first, so that their scan ports can be placed below them
source $::env(DFS_TOP_FLOW)/partitions.tcl
source $::env(DFS_TOP_FLOW)/pins.tcl
