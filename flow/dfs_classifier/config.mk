export DESIGN_NAME = dfs_classifier
export DESIGN_NICKNAME = dfs_classifier

DFS_MACROS = fakeram7_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk

export DFS_SCAN_CHAINS = 8
