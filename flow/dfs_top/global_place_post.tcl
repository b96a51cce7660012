source $::env(DFS_TOP_FLOW)/west_registers.tcl
source $::env(DFS_TOP_FLOW)/scan_stitch.tcl
