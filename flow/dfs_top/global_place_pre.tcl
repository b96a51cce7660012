# Repair inside timing-driven global placement stops with RSZ-2008 (wire step
# options empty) on the scan enable net, whose loads stand on both sides of the
# partitions. The net is left alone there and buffered by the resize step.
set_dont_touch [get_nets scan_en]

if { [info exists ::env(DFS_STRAP_BLOCKAGES)] && $::env(DFS_STRAP_BLOCKAGES) } {
  source $::env(DFS_TOP_FLOW)/strap_blockages.tcl
}
