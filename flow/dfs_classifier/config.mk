export DESIGN_NAME = dfs_classifier
export DESIGN_NICKNAME = dfs_classifier

DFS_MACROS = fakeram7_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk

# outline fixed at RTL freeze
export DFS_CORE_WIDTH = 45.360

export DFS_SCAN_CHAINS = 8

# The tree root stands 105 um from the clock pin, whose wire read 92.6 ps at
# SS after the ECO route (run 71), so loads beyond 80 um get a repeater.
export DFS_CLOCK_PORT_REACH = 80
