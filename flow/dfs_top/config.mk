export DESIGN_NAME = dfs_top
export DESIGN_NICKNAME = dfs_top
export PLATFORM = asap7

DFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DFS_TOP_FLOW := $(DFS_ROOT)/flow/dfs_top
DFS_SCRIPTS := $(DFS_ROOT)/flow/scripts
DFS_BUILD ?= $(DFS_ROOT)/build/dfs_top
DFS_VIEWS ?= $(DFS_BUILD)/views
export DFS_ROOT DFS_TOP_FLOW DFS_SCRIPTS DFS_BUILD DFS_VIEWS

# the partitions enter synthesis as port-only stubs, written from their RTL by stubs.py
export VERILOG_FILES := $(shell python3 $(DFS_SCRIPTS)/rtl_files.py dfs_top $(DFS_BUILD)/stubs $(DFS_ROOT)/rtl)
export SDC_FILE ?= $(DFS_ROOT)/constraints/dfs_top.sdc

# partitions as hardened blocks
DFS_PARTITIONS = dfs_slice dfs_classifier
export ADDITIONAL_LEFS = $(foreach p,$(DFS_PARTITIONS),$(DFS_VIEWS)/$(p).lef)
export ADDITIONAL_LIBS = $(foreach p,$(DFS_PARTITIONS),$(DFS_VIEWS)/$(p)_slow.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(DFS_PARTITIONS),$(DFS_VIEWS)/$(p)_fast.lib)
export LAYER_PARASITICS_FILE = $(DFS_TOP_FLOW)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(DFS_SCRIPTS)/scan_swap.tcl

# floorplan
-include $(DFS_BUILD)/die_area.mk
export FOOTPRINT_TCL = $(DFS_TOP_FLOW)/floorplan.tcl
# the partitions are placed by the floorplan script, so the macro placer only checks the area left
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(DFS_TOP_FLOW)/blockages.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(DFS_TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
# The routability mode reads the partitions' M1 to M6 obstructions as congestion
# (62% of the tiles overflowed at 6% utilization) and inflates the top cells
# until the placer diverges, so the strips are judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(DFS_TOP_FLOW)/global_place_pre.tcl
export PRE_RESIZE_TCL = $(DFS_TOP_FLOW)/scan_enable_release.tcl
export SKIP_LAST_GASP = 1
export POST_GLOBAL_PLACE_TCL = $(DFS_TOP_FLOW)/global_place_post.tcl
export DFS_WEST_TURN_CELL = INVx4_ASAP7_75t_R
# the top's own chains: core_clk flops on scan ports 48 to 50, ring_clk flops on 51
export DFS_SCAN_DOMAINS = core_clk 48 3 ring_clk 51 1
export DFS_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
# A trunk splits core_clk at the south edge into a south tree, whose sinks
# are the south-strip registers and the partitions' clock pins with the
# insertion delay of their views, and a north tree fed up the channel beside
# the classifier. The post-tree hook balances the two strips, reads the SDC
# again and repairs slew, setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DFS_TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(DFS_TOP_FLOW)/cts_post.tcl
# Leaves are clustered within 30 um and tree wires buffered every 40 um, and
# the post-tree hook splits any leaf still wider than DFS_LEAF_SPAN.
export DFS_CTS_CLUSTERING ?= -sink_clustering_max_diameter 30 -sink_clustering_size 20 -distance_between_buffers 40
export CTS_ARGS = -sink_clustering_enable $(DFS_CTS_CLUSTERING) -repair_clock_nets \
	-clk_nets {clk_south clk_north ring_clk $(foreach tap,0 1 2 3,clk_west_tap_$(tap)) $(foreach tap,0 1 2 3 4 5 6 7,clk_south_tap_$(tap))}
export DFS_LEAF_SPAN = 30
# A split part is fed from the nearest node of its parent's level, through a
# repeater where that lies farther than the builder's buffer distance.
export DFS_SPLIT_FEED_REACH = 40
# a tap with fewer registers than this hands them to the nearest other tap
export DFS_TAP_MIN_SINKS = 4
export DFS_TAP_MERGE_SPAN = 40
export DFS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
# Branches are delayed with big buffers, like the trunk stages, because a
# chain of BUFx2 shrinks to 0.4 of its SS delay at FF and a trunk stage only
# to 0.7, which left the column's registers 42 ps late at FF.
export DFS_TRUNK_DELAY = BUFx12_ASAP7_75t_R
export DFS_TRUNK_TOLERANCE = 8
# The west column is clocked 30 ps ahead of the partitions at SS (about 21 ps
# at FF). Every picosecond of lead at FF spares about 2.2 ps at SS of the HB2
# delay cells that hold repair puts on the west inputs, for 1.4 ps of setup at
# SS, so a larger lead widens the window. At 15 ps the release 1.0 rebuild
# held the west inputs by +0.6 ps at FF with +25.5 ps of setup at SS. The
# lane paths to the slices gain the same lead.
export DFS_WEST_LEAD = 30
export DFS_FLOW_SDC = $(DFS_TOP_FLOW)/flow.sdc
export DFS_PARTITION_SETUP_MARGIN = 40
export HOLD_SLACK_MARGIN = 5
# setup is repaired 15 ps past the limit, as in the partitions
export SETUP_SLACK_MARGIN = 15
export DFS_SLEW_MARGIN = 29
export DFS_CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L

# routing
export DFS_ROUTE_HOLD_MARGIN = 22
# delay cells in front of single endpoints, and their delay at SS, which the
# endpoint's setup slack must leave over the margin
export DFS_HOLD_DELAY_CELL = HB1xp67_ASAP7_75t_R
export DFS_HOLD_DELAY_SS = 35
export PRE_GLOBAL_ROUTE_TCL = $(DFS_TOP_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DFS_TOP_FLOW)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(DFS_SCRIPTS)/detail_route_pre.tcl

# final
export POST_FINAL_REPORT_TCL = $(DFS_SCRIPTS)/final_timing.tcl
# the ECO revision merges its partitions' ECO layouts instead
DFS_PARTITION_GDS ?= $(foreach p,$(DFS_PARTITIONS),$(DFS_ROOT)/build/$(p)/final.gds)
export ADDITIONAL_GDS = $(DFS_PARTITION_GDS)
