# ECO revision: hold at 10 ps of uncertainty on every clock and transition at
# 90 ps, repaired on each level's routed base database by the post-route stage
# (flow/post_route.mk), with the clock trees, macros, pins and old cells fixed.
# The partitions come first; the top is repaired on views written from their
# ECO databases and merges their ECO layouts into its GDS. The base's RTL,
# constraints and scripts are not changed for it, and no RTL or test patch is
# needed.

ECO_PARTITIONS = dfs_slice dfs_classifier
ECO_HOLD_UNCERTAINTY = 10
ECO_MAX_SLEW = 90
# the two partitions repair side by side, beside the top's base build (8 threads)
ECO_PARTITION_CORES = 3
ECO_TOP = build/dfs_top_eco
ECO_VIEWS = $(ECO_TOP)/views
ECO_VIEW_FILES = $(foreach p,$(ECO_PARTITIONS),$(ECO_VIEWS)/$(p).lef $(foreach c,$(TOP_VIEW_CORNERS),$(ECO_VIEWS)/$(p)_$(c).lib))
ECO_PARTITION_GDS = $(foreach p,$(ECO_PARTITIONS),build/$(p)_eco/final.gds)
ECO_OUTPUTS = odb gds spef v sdc
ECO_SCRIPTS = flow/post_route.mk \
	$(addprefix flow/scripts/,post_route.tcl post_route_extract.tcl post_route_figures.tcl post_route_report.tcl timing_summary.tcl restart_session.sh)

.PHONY: eco eco-partitions eco-views eco-dfs_top $(addprefix eco-,$(ECO_PARTITIONS)) \
	run-eco-partition run-eco-views run-eco-top

# every level's ECO database, from the base databases that make already built
eco: eco-partitions
	$(MAKE) --no-print-directory eco-dfs_top

eco-partitions:
	$(MAKE) --no-print-directory -j 2 $(addprefix eco-,$(ECO_PARTITIONS))

$(addprefix eco-,$(ECO_PARTITIONS)): eco-%:
	test -f build/$*/final.odb -a -f build/$*/final.spef || { echo "eco-$*: no base database, run make final LEVEL=$* first"; exit 2; }
	$(STAGE) --name $*_eco --stamp build/$*_eco/eco.stamp \
		--inputs build/$*/final.odb build/$*/final.spef constraints/$*.sdc flow/$*/config.mk flow/common \
		flow/scripts/parasitics.tcl $(ECO_SCRIPTS) \
		--outputs $(foreach s,$(ECO_OUTPUTS),build/$*_eco/final.$(s)) \
		--values "$(DONT_USE)" $(ECO_HOLD_UNCERTAINTY) $(ECO_MAX_SLEW) $(ECO_PARTITION_CORES) \
		-- $(MAKE) --no-print-directory run-eco-partition LEVEL=$*

run-eco-partition:
	mkdir -p build/$(LEVEL)_eco
	$(MAKE) --no-print-directory -f flow/post_route.mk post-route LEVEL=$(LEVEL) POST_ROUTE_BUILD=build/$(LEVEL)_eco \
		POST_ROUTE_ODB=build/$(LEVEL)/final.odb POST_ROUTE_SPEF=build/$(LEVEL)/final.spef \
		POST_ROUTE_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) POST_ROUTE_MAX_SLEW=$(ECO_MAX_SLEW) \
		POST_ROUTE_CORES=$(ECO_PARTITION_CORES) | tee build/$(LEVEL)_eco/summary.txt

# abstract and timing views of the partitions' ECO databases, one corner a
# session, from an SDC copy with the ECO's hold uncertainty and limit set
define eco_view
	$(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(ECO_VIEWS)/work/$(1)) \
		DFS_BUILD=$(abspath build/$(1)) DFS_VIEWS=$(abspath $(ECO_VIEWS)) NUM_CORES=$(TOP_CORES) \
		DFS_VIEW_SOURCE=$(abspath build/$(1)_eco/final.odb) DFS_VIEW_STAGE=final \
		DFS_VIEW_SPEF=$(abspath build/$(1)_eco/final.spef) DFS_VIEW_SDC=$(abspath constraints/$(1).sdc) \
		DFS_VIEW_CORNER=$(2) DFS_VIEW_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) DFS_VIEW_MAX_TRANSITION=$(ECO_MAX_SLEW) \
		run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$(2)

endef

eco-views:
	$(STAGE) --name dfs_top_eco/views --stamp $(ECO_TOP)/views.stamp \
		--inputs $(foreach p,$(ECO_PARTITIONS),build/$(p)_eco/final.odb build/$(p)_eco/final.spef constraints/$(p).sdc) \
		$(TOP_FLOW)/views.tcl \
		--outputs $(ECO_VIEW_FILES) --values "$(DONT_USE)" $(ECO_HOLD_UNCERTAINTY) $(ECO_MAX_SLEW) \
		-- $(MAKE) --no-print-directory run-eco-views

run-eco-views:
	mkdir -p $(ECO_VIEWS)
	rm -f $(ECO_VIEWS)/*.stage
	$(foreach p,$(ECO_PARTITIONS),$(foreach corner,$(TOP_VIEW_CORNERS),$(call eco_view,$(p),$(corner))))
	cat $(ECO_VIEWS)/*.stage

# The top as in its base final stage (setup repaired with scan_en held low),
# in up to two rounds, on the ECO views, with the ECO layouts merged into the
# GDS.
# Transitions are repaired to 81 ps, because the incremental route of the
# changed nets moved untouched ones by up to 5 ps (place9062/A, from under the
# 85.5 ps target to 90.65 ps).
TOP_ECO_SLEW_MARGIN = 10
eco-dfs_top: eco-views
	test -f $(TOP_BUILD)/final.odb -a -f $(TOP_BUILD)/final.spef || { echo "eco-dfs_top: no base database, run make top-final first"; exit 2; }
	$(STAGE) --name dfs_top_eco --stamp $(ECO_TOP)/eco.stamp \
		--inputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_CONFIG) $(ECO_VIEW_FILES) \
		$(ECO_PARTITION_GDS) $(ECO_SCRIPTS) \
		--outputs $(foreach s,$(ECO_OUTPUTS),$(ECO_TOP)/final.$(s)) \
		--values "$(TOP_DONT_USE)" $(ECO_HOLD_UNCERTAINTY) $(ECO_MAX_SLEW) $(TOP_CORES) \
		$(TOP_POST_ROUTE_SETUP_MARGIN) $(TOP_POST_ROUTE_HOLD_MARGIN) $(TOP_ECO_SLEW_MARGIN) \
		-- $(MAKE) --no-print-directory run-eco-top

run-eco-top:
	DFS_VIEWS=$(abspath $(ECO_VIEWS)) DFS_PARTITION_GDS="$(abspath $(ECO_PARTITION_GDS))" POST_ROUTE_SETUP_HELD=scan_en \
		POST_ROUTE_PORT_BUFFERS=1 \
		$(MAKE) --no-print-directory -f flow/post_route.mk post-route LEVEL=dfs_top POST_ROUTE_BUILD=$(ECO_TOP) \
		POST_ROUTE_ODB=$(TOP_BUILD)/final.odb POST_ROUTE_SPEF=$(TOP_BUILD)/final.spef \
		POST_ROUTE_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) POST_ROUTE_MAX_SLEW=$(ECO_MAX_SLEW) \
		POST_ROUTE_CORES=$(TOP_CORES) POST_ROUTE_SDC=$(TOP_FLOW_SDC) POST_ROUTE_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
		POST_ROUTE_SETUP_MARGIN=$(TOP_POST_ROUTE_SETUP_MARGIN) \
		POST_ROUTE_HOLD_MARGIN=$(TOP_POST_ROUTE_HOLD_MARGIN) | tee $(ECO_TOP)/summary.txt

# the project's own checks on the ECO revision, in folders of their own
ECO_SCAN_BUILD = build/scan_shift_eco
ECO_LAYOUT_BUILD = build/layout_check_eco
ECO_FLAT_BUILD = build/flat_timing_eco

.PHONY: eco-scan-shift eco-layout-figures eco-layout-check eco-flat-timing

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift LEVEL=$(LEVEL) SCAN_SHIFT_BUILD=$(ECO_SCAN_BUILD) \
		NETLIST=build/$(LEVEL)_eco/final.v \
		PARTITIONS="$(if $(filter dfs_top,$(LEVEL)),$(foreach p,$(ECO_PARTITIONS),build/$(p)_eco/final.v))"

eco-layout-figures:
	DFS_VIEWS=$(abspath $(ECO_VIEWS)) $(MAKE) --no-print-directory layout-figures LEVEL=$(LEVEL) \
		LAYOUT_BUILD=$(ECO_LAYOUT_BUILD) ODB=build/$(LEVEL)_eco/final.odb SPEF=build/$(LEVEL)_eco/final.spef \
		FLOORPLAN_ODB=build/$(LEVEL)/floorplan.odb BUILD=build/$(LEVEL)

eco-layout-check:
	$(MAKE) --no-print-directory layout-check LAYOUT_BUILD=$(ECO_LAYOUT_BUILD)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO_FLAT_BUILD) \
		FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
		FLAT_SLICE_NETLIST=build/dfs_slice_eco/final.v FLAT_SLICE_SPEF=build/dfs_slice_eco/final.spef \
		FLAT_CLASSIFIER_NETLIST=build/dfs_classifier_eco/final.v FLAT_CLASSIFIER_SPEF=build/dfs_classifier_eco/final.spef \
		FLAT_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) FLAT_MAX_TRANSITION=$(ECO_MAX_SLEW)
