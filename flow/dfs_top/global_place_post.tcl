source $::env(DFS_TOP_FLOW)/west_registers.tcl
source $::env(DFS_TOP_FLOW)/scan_stitch.tcl

# The soft blockages of the strap trial (strap_blockages.tcl) serve the
# global placer only, and go once it is done.
set soft_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
puts "strap_blockages: $soft_blockages soft blockages removed after global placement"
