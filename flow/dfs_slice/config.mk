export DESIGN_NAME = dfs_slice
export DESIGN_NICKNAME = dfs_slice

DFS_MACROS = fakeram_256x64 fakeram7_256x32

include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk

# outline fixed at RTL freeze
export DFS_CORE_WIDTH = 70.416

export DFS_SCAN_CHAINS = 10
