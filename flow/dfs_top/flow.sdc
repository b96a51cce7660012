source $::env(DFS_ROOT)/constraints/dfs_top.sdc

# partition inputs
# write_timing_model leaves a partition's own on-chip variation out of its
# input setup arcs and gives one insertion delay for every register, and flat
# timing read the lane paths into the slices 15 to 35 ps worse than the views
# did (release 1.0, run 66). The top's repair sees the partitions' clock pins
# that much tighter, and sign-off reads the level's SDC without it.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $::env(DFS_PARTITION_SETUP_MARGIN)}] \
  [get_pins {u_slice*/core_clk u_classifier/core_clk}]
