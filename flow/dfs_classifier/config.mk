export DESIGN_NAME = dfs_classifier
export DESIGN_NICKNAME = dfs_classifier

DFS_MACROS = fakeram7_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk

# outline fixed at RTL freeze
export DFS_CORE_WIDTH = 45.360

export DFS_SCAN_CHAINS = 8
