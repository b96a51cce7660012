export PLATFORM = asap7

DFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DFS_SCRIPTS := $(DFS_ROOT)/flow/scripts
DFS_BUILD ?= $(DFS_ROOT)/build/$(DESIGN_NAME)
DFS_RTL_DIRS ?= $(DFS_ROOT)/rtl
export DFS_ROOT DFS_SCRIPTS DFS_BUILD

export VERILOG_FILES := $(shell python3 $(DFS_SCRIPTS)/rtl_files.py $(DESIGN_NAME) $(DFS_RTL_DIRS))
export SDC_FILE ?= $(DFS_ROOT)/constraints/$(DESIGN_NAME).sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

# the SDC sets its period through a variable, which the stock extraction misses
export ABC_CLOCK_PERIOD_IN_PS = 941
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536
export POST_SYNTH_TCL = $(DFS_SCRIPTS)/scan_swap.tcl

# macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(DFS_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(DFS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(DFS_MACROS),$(DFS_BUILD)/lib/$(m)_fast.lib)
export LAYER_PARASITICS_FILE = $(DFS_SCRIPTS)/parasitics.tcl

# floorplan
-include $(DFS_BUILD)/die_area.mk
export DFS_UTILIZATION = 54
export DFS_DIE_HEIGHT = 166
export DFS_CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(DFS_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DFS_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DFS_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DFS_SCRIPTS)/scan_stitch.tcl
export DFS_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export SKIP_LAST_GASP = 1

# clock tree
# The hooks hang the SRAM clock pins on the register tree, read the flow SDC
# again so that port delays count from the built tree, and repair after that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DFS_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(DFS_SCRIPTS)/cts_post.tcl
export DFS_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
# Setup is repaired 15 ps past the limit, because extraction after detailed
# routing read the look-back sweep 8 ps worse than its global route estimate.
export SETUP_SLACK_MARGIN = 15
# slew is repaired to 71% of the 120 ps limit (85 ps) from the tree on
export DFS_SLEW_MARGIN = 29
export DFS_CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L

# routing
# hold margin at global route: extraction reads up to 14 ps less than the
# estimate. 22 ps took the hold buffers to 8.8% of the cell area, over the 8%
# limit, so the few endpoints left after extraction go to the ECO stage.
export DFS_ROUTE_HOLD_MARGIN = 16
export PRE_GLOBAL_ROUTE_TCL = $(DFS_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DFS_SCRIPTS)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(DFS_SCRIPTS)/detail_route_pre.tcl

# final
export POST_FINAL_REPORT_TCL = $(DFS_SCRIPTS)/final_timing.tcl
