LEVEL ?= dfs_slice
CONFIG ?= flow/$(LEVEL)/config.mk
BUILD ?= build/$(LEVEL)
RTL_DIRS ?= rtl
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

CORES_dfs_slice = 8
CORES_dfs_classifier = 4
CORES ?= $(or $(CORES_$(LEVEL)),4)

# DFFHQx4 has no scan twin, and the platform resets this list, so it is set here
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

SDC ?= constraints/$(LEVEL).sdc
RTL = $(shell python3 flow/scripts/rtl_files.py $(LEVEL) $(RTL_DIRS))
MACROS = $(shell sed -n 's/^DFS_MACROS *= *//p' $(CONFIG))
FAST_MACRO_LIBS = $(foreach m,$(MACROS),$(BUILD)/lib/$(m)_fast.lib)
RESULTS = $(BUILD)/results/asap7/$(LEVEL)/base
LOGS = $(BUILD)/logs/asap7/$(LEVEL)/base
REPORTS = $(BUILD)/reports

# Global placement numbers the database's objects in an order that follows
# the heap's addresses, and the repairs after it visit them in that order, so
# two clones of one commit built different slices (first at 4_1_cts, from
# 3_3_place_gp's object order), and release 1.1 repeated only in checkouts
# whose paths had its record's length. Every tool run that writes a database
# therefore goes through flow/scripts/pinned.sh: the checkout seen at one
# fixed path in a private mount namespace, a fixed environment, fixed limits
# and no address randomization.
PINNED ?= $(CURDIR)/flow/scripts/pinned.sh $(CURDIR)
ORFS = $(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(BUILD)) DFS_BUILD=$(abspath $(BUILD)) \
	DFS_RTL_DIRS="$(abspath $(RTL_DIRS))" SDC_FILE=$(abspath $(SDC)) NUM_CORES=$(CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts)/

STAGE = python3 flow/scripts/stage.py
COMMON = $(CONFIG) flow/common flow/scripts/parasitics.tcl
VALUES = "$(DONT_USE)" $(LEVEL)

.PHONY: all synth floorplan place cts route final final-image ci-place check-floorplan clean \
	run-synth run-floorplan run-place run-cts run-route run-final run-ci-place

all: place

include ci.mk
include tests/reset_x.mk
include flow/eco_trial.mk
include flow/post_route.mk
include flow/eco.mk
include tests/scan_shift.mk
include scripts/layout.mk
include flow/flat_timing.mk
include signoff.mk
include flow/handoff.mk

# synthesis
synth: $(SDC) $(FAST_MACRO_LIBS)
	$(STAGE) --name $(LEVEL)/synth --stamp $(BUILD)/synth.stamp \
		--inputs $(RTL) $(SDC) $(wildcard constraints/$(LEVEL)_*.sdc) $(COMMON) flow/scripts/scan_swap.tcl \
		--outputs $(BUILD)/synth.odb --values $(VALUES) -- $(MAKE) --no-print-directory run-synth

run-synth:
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(REPORTS)
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb
	cp $(BUILD)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	test -f $(REPORTS)/first_synth_stat.txt || cp $(REPORTS)/synth_stat.txt $(REPORTS)/first_synth_stat.txt
	python3 flow/scripts/cell_mix.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

# floorplan, macros, pins, taps and grid
floorplan: synth
	$(STAGE) --name $(LEVEL)/floorplan --stamp $(BUILD)/floorplan.stamp \
		--inputs $(BUILD)/synth.odb $(COMMON) flow/scripts/die_area.tcl flow/scripts/pins.tcl \
		flow/scripts/macros.tcl flow/scripts/pdn.tcl \
		--outputs $(BUILD)/floorplan.odb --values $(VALUES) -- $(MAKE) --no-print-directory run-floorplan

run-floorplan:
	$(ORFS_RUN)die_area.tcl RUN_LOG_NAME_STEM=die_area
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

# placement with timing at the slow corner
place: floorplan
	$(STAGE) --name $(LEVEL)/place --stamp $(BUILD)/place.stamp \
		--inputs $(BUILD)/floorplan.odb $(COMMON) flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl \
		--outputs $(BUILD)/place.odb --values $(VALUES) -- $(MAKE) --no-print-directory run-place

run-place:
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/place.odb
	cp $(RESULTS)/3_place.sdc $(BUILD)/place.sdc
	$(ORFS_RUN)place_report.tcl RUN_LOG_NAME_STEM=place_report
	QT_QPA_PLATFORM=offscreen $(ORFS_RUN)place_image.tcl RUN_LOG_NAME_STEM=place_image OR_ARGS=-gui
	magick $(REPORTS)/place_full.png -resize x640 -colors 8 -strip $(REPORTS)/place.png
	rm $(REPORTS)/place_full.png

# clock tree with the SRAMs on the register tree, then repair at both corners
cts: place
	$(STAGE) --name $(LEVEL)/cts --stamp $(BUILD)/cts.stamp \
		--inputs $(BUILD)/place.odb $(COMMON) $(SDC) flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
		flow/scripts/timing_summary.tcl \
		--outputs $(BUILD)/cts.odb --values $(VALUES) -- $(MAKE) --no-print-directory run-cts

run-cts:
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	cp $(RESULTS)/4_cts.sdc $(BUILD)/cts.sdc

# global route, repair, fill, detailed route and antenna repair
route: cts
	$(STAGE) --name $(LEVEL)/route --stamp $(BUILD)/route.stamp \
		--inputs $(BUILD)/cts.odb $(COMMON) flow/scripts/global_route_pre.tcl flow/scripts/global_route_post.tcl \
		flow/scripts/detail_route_pre.tcl flow/scripts/timing_summary.tcl \
		--outputs $(BUILD)/route.odb --values $(VALUES) -- $(MAKE) --no-print-directory run-route

run-route:
	$(ORFS) clean_route
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(BUILD)/route.odb
	python3 flow/scripts/route_summary.py $(LOGS) | tee $(REPORTS)/route_summary.txt

# extraction, timing per corner and the GDS
final: route
	$(STAGE) --name $(LEVEL)/final --stamp $(BUILD)/final.stamp \
		--inputs $(BUILD)/route.odb $(COMMON) flow/scripts/final_timing.tcl flow/scripts/timing_summary.tcl \
		--outputs $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.spef $(BUILD)/final.v --values $(VALUES) -- $(MAKE) --no-print-directory run-final

run-final:
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.spef $(BUILD)/final.spef
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

# picture of the routed layout
final-image:
	QT_QPA_PLATFORM=offscreen $(ORFS_RUN)final_image.tcl RUN_LOG_NAME_STEM=final_image OR_ARGS=-gui \
		DFS_IMAGE_ODB=$(abspath $(BUILD))/final.odb DFS_IMAGE_PNG=$(abspath $(REPORTS))/final_full.png
	magick $(REPORTS)/final_full.png -resize x640 -colors 16 -strip $(REPORTS)/final.png
	rm $(REPORTS)/final_full.png

# placement checks for CI, through global placement
ci-place: floorplan
	$(STAGE) --name $(LEVEL)/ci-place --stamp $(BUILD)/ci_place.stamp \
		--inputs $(BUILD)/floorplan.odb $(COMMON) flow/scripts/scan_stitch.tcl flow/scripts/ci_checks.tcl \
		--outputs $(BUILD)/global_place.odb --values $(VALUES) -- $(MAKE) --no-print-directory run-ci-place
	python3 scripts/check_floorplan.py $(LEVEL) --build $(BUILD) --config $(CONFIG) --stage global_place

run-ci-place:
	rm -f $(BUILD)/global_place.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_RUN)ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb

check-floorplan:
	python3 scripts/check_floorplan.py $(LEVEL) --build $(BUILD) --config $(CONFIG) --stage place

# STA keeps the first library of a name, so the fast corner reads a renamed copy
$(BUILD)/lib/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '1,/^ *library *(/s/library *( *\([A-Za-z0-9_]*\) *)/library (\1_fast)/' $< > $@

clean:
	rm -rf $(BUILD)

# top level: dfs_top with the partitions as hardened blocks

TOP_BUILD = build/dfs_top
TOP_CONFIG = flow/dfs_top/config.mk
TOP_FLOW = flow/dfs_top
TOP_VIEWS = $(TOP_BUILD)/views
TOP_SDC = constraints/dfs_top.sdc
TOP_FLOW_SDC = $(TOP_FLOW)/flow.sdc
TOP_RESULTS = $(TOP_BUILD)/results/asap7/dfs_top/base
TOP_PARTITIONS = dfs_slice dfs_classifier
TOP_CORES = 8
TOP_SOUTH_STRIP = 14
TOP_CHANNEL = 7
# Soft placement blockages under the strips' M7 strap pairs during global
# placement (flow/dfs_top/strap_blockages.tcl). Without them, run 53's
# detailed route kept one M3 short under a north strip pair from its 35th
# iteration on. With the north strip's pairs blocked, runs 54 and 66
# converged at their 21st and 32nd iterations, run 66 on shorts under a south
# strip pair, which is now blocked as well.
TOP_STRAP_BLOCKAGES = 1

# The top frees the HB1 and HB2 delay cells, which the platform bars with the
# other *xp* cells, for hold repair on its west inputs: HB2xp67 gives 18.2 ps
# at FF for the 0.073 um2 of a BUFx2, which gives 12.8 ps. HB3 and HB4 stay
# barred, since one of them alone took the setup slack that hold repair keeps
# and left the repair stuck.
TOP_XP_FAMILIES = A2O1A1I A2O1A1O1I AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
TOP_DONT_USE = *x1p*_ASAP7* $(foreach family,$(TOP_XP_FAMILIES),$(family)*xp*_ASAP7*) HB3xp67_ASAP7* HB4xp67_ASAP7* \
	SDF* ICG* DFFHQx4* DFFLQx4*

TOP_ORFS = $(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) DFS_BUILD=$(abspath $(TOP_BUILD)) \
	DFS_VIEWS=$(abspath $(TOP_VIEWS)) SDC_FILE=$(abspath $(TOP_SDC)) NUM_CORES=$(TOP_CORES) \
	DFS_SOUTH_STRIP=$(TOP_SOUTH_STRIP) DFS_CHANNEL=$(TOP_CHANNEL) DFS_STRAP_BLOCKAGES=$(TOP_STRAP_BLOCKAGES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW))/

# a partition's views come from its routed database with its parasitics; TOP_VIEW_STAGE=cts or place
# takes them from an earlier database instead, for work at the top before the partitions route
TOP_VIEW_STAGE ?= final
top_view_source = build/$(1)/$(TOP_VIEW_STAGE).odb
top_view_spef = $(if $(filter final,$(TOP_VIEW_STAGE)),build/$(1)/final.spef)
TOP_VIEW_CORNERS = slow typ fast
TOP_VIEW_FILES = $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS)/$(p).lef $(foreach c,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(p)_$(c).lib))

define top_view
	$(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(TOP_VIEWS)/work/$(1)) \
		DFS_BUILD=$(abspath build/$(1)) DFS_VIEWS=$(abspath $(TOP_VIEWS)) NUM_CORES=$(TOP_CORES) \
		DFS_VIEW_SOURCE=$(abspath $(call top_view_source,$(1))) DFS_VIEW_STAGE=$(TOP_VIEW_STAGE) \
		DFS_VIEW_SPEF=$(abspath $(call top_view_spef,$(1))) \
		DFS_VIEW_SDC=$(abspath constraints/$(1).sdc) DFS_VIEW_CORNER=$(2) \
		run RUN_SCRIPT=$(abspath $(TOP_FLOW)/views.tcl) RUN_LOG_NAME_STEM=views_$(2)

endef

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-image top-congestion top-sources top-clean \
	run-top-views run-top-synth run-top-floorplan run-top-place run-top-cts run-top-route run-top-final

# abstract LEF and Liberty views of the partitions, one corner a session
top-views:
	$(STAGE) --name dfs_top/views --stamp $(TOP_BUILD)/views.stamp \
		--inputs $(foreach p,$(TOP_PARTITIONS),$(call top_view_source,$(p)) $(call top_view_spef,$(p)) constraints/$(p).sdc) \
		$(TOP_FLOW)/views.tcl \
		--outputs $(TOP_VIEW_FILES) --values "$(DONT_USE)" $(TOP_VIEW_STAGE) -- $(MAKE) --no-print-directory run-top-views

run-top-views:
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/*.stage
	$(foreach p,$(TOP_PARTITIONS),$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view,$(p),$(corner))))
	cat $(TOP_VIEWS)/*.stage

# synthesis with the partitions as black boxes
top-synth: top-views
	$(STAGE) --name dfs_top/synth --stamp $(TOP_BUILD)/synth.stamp \
		--inputs $(shell python3 flow/scripts/rtl_files.py dfs_top $(RTL_DIRS)) $(TOP_SDC) $(TOP_CONFIG) \
		$(TOP_FLOW)/stubs.py $(TOP_FLOW)/parasitics.tcl flow/scripts/parasitics.tcl flow/scripts/scan_swap.tcl \
		$(TOP_VIEW_FILES) \
		--outputs $(TOP_BUILD)/synth.odb --values "$(TOP_DONT_USE)" -- $(MAKE) --no-print-directory run-top-synth

run-top-synth:
	python3 $(TOP_FLOW)/stubs.py --rtl rtl --out $(TOP_BUILD)/stubs $(TOP_PARTITIONS)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb
	cp $(TOP_BUILD)/reports/asap7/dfs_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	python3 flow/scripts/cell_mix.py $(TOP_BUILD)/reports/synth_stat.txt | tee $(TOP_BUILD)/reports/synth_cells.txt

# die from the partition widths, partitions, pins, taps and grid
top-floorplan: top-synth
	$(STAGE) --name dfs_top/floorplan --stamp $(TOP_BUILD)/floorplan.stamp \
		--inputs $(TOP_BUILD)/synth.odb $(TOP_CONFIG) $(TOP_VIEW_FILES) $(TOP_FLOW)/parasitics.tcl \
		flow/scripts/parasitics.tcl $(addprefix $(TOP_FLOW)/,die_area.py floorplan.tcl partitions.tcl pins.tcl \
		blockages.tcl pdn.tcl) \
		--outputs $(TOP_BUILD)/floorplan.odb --values "$(TOP_DONT_USE)" $(TOP_SOUTH_STRIP) $(TOP_CHANNEL) \
		-- $(MAKE) --no-print-directory run-top-floorplan

run-top-floorplan:
	python3 $(TOP_FLOW)/die_area.py --views $(TOP_VIEWS) --south $(TOP_SOUTH_STRIP) --channel $(TOP_CHANNEL) \
		--out $(TOP_BUILD)/die_area.mk --report $(TOP_BUILD)/reports/die_area.txt
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

# global and detailed placement with timing, a setup repair, report at the slow corner
top-place: top-floorplan
	$(STAGE) --name dfs_top/place --stamp $(TOP_BUILD)/place.stamp \
		--inputs $(TOP_BUILD)/floorplan.odb $(TOP_CONFIG) $(TOP_FLOW)/parasitics.tcl flow/scripts/parasitics.tcl \
		$(addprefix $(TOP_FLOW)/,global_place_pre.tcl strap_blockages.tcl scan_enable_release.tcl global_place_post.tcl \
		west_registers.tcl scan_stitch.tcl place_repair.tcl \
		place_report.tcl image.tcl) \
		--outputs $(TOP_BUILD)/place.odb --values "$(TOP_DONT_USE)" $(TOP_STRAP_BLOCKAGES) \
		-- $(MAKE) --no-print-directory run-top-place

run-top-place:
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	$(TOP_ORFS_RUN)place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(TOP_RESULTS)/3_6_place_repair.odb $(TOP_BUILD)/place.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place.sdc
	$(TOP_ORFS_RUN)place_report.tcl RUN_LOG_NAME_STEM=place_report
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_RUN)image.tcl RUN_LOG_NAME_STEM=place_image \
		DFS_IMAGE_ODB=$(abspath $(TOP_BUILD))/place.odb DFS_IMAGE_PNG=$(abspath $(TOP_BUILD))/reports/place.png

# clock tree from the south edge to the partitions and strips, then repair at both corners
top-cts: top-place
	$(STAGE) --name dfs_top/cts --stamp $(TOP_BUILD)/cts.stamp \
		--inputs $(TOP_BUILD)/place.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/cts_post.tcl \
		flow/scripts/cts_post.tcl \
		flow/scripts/timing_summary.tcl $(TOP_VIEW_FILES) \
		--outputs $(TOP_BUILD)/cts.odb --values "$(TOP_DONT_USE)" -- $(MAKE) --no-print-directory run-top-cts

run-top-cts:
	$(TOP_ORFS) clean_cts
	cp $(TOP_BUILD)/place.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/place.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb

# global route, repair, fill, detailed route and antenna repair
top-route: top-cts
	$(STAGE) --name dfs_top/route --stamp $(TOP_BUILD)/route.stamp \
		--inputs $(TOP_BUILD)/cts.odb $(TOP_CONFIG) $(TOP_FLOW)/global_route_pre.tcl flow/scripts/global_route_pre.tcl \
		$(TOP_FLOW)/global_route_post.tcl $(TOP_FLOW)/hold_split.tcl \
		flow/scripts/global_route_post.tcl flow/scripts/detail_route_pre.tcl flow/scripts/timing_summary.tcl \
		--outputs $(TOP_BUILD)/route.odb --values "$(TOP_DONT_USE)" -- $(MAKE) --no-print-directory run-top-route

run-top-route:
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS_RUN)hold_split.tcl RUN_LOG_NAME_STEM=5_1_hold_split
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/route.odb
	python3 flow/scripts/route_summary.py $(TOP_BUILD)/logs/asap7/dfs_top/base | tee $(TOP_BUILD)/reports/route_summary.txt

# Extraction, timing per corner and the GDS with the partitions' layouts
# merged, then one round of the post-route stage (flow/post_route.mk) on that
# database: hold and transition repair on the extracted parasitics, with the
# port budgets measured again from the routed tree, and an incremental route.
# The flow's own repair counts its port budgets from the register that was
# nearest the mean clock arrival when the tree was built; after routing that
# register sat 7.7 ps later than the mean at FF, and run 32 missed hold on 53
# west inputs by up to 6.2 ps although the flow read them met. Setup is
# repaired with scan_en held low, since a setup repair on the flow SDC's free
# scan_en paths stopped with GRT-0013, and the hold repair keeps a setup
# margin, since the west inputs' window is narrow.
# The round's outputs replace the flow's 6_final files, which stay as
# 6_routed.*, so that sign-off and every later check read the repaired layout.
TOP_POST_ROUTE = $(TOP_BUILD)/post_route
TOP_POST_ROUTE_SETUP_MARGIN = 8
# The round's incremental route took back up to 1.2 ps of the hold that its
# repair had met at 2 ps (runs 62 and 67: +1.7 and +1.4 ps at sign-off).
TOP_POST_ROUTE_HOLD_MARGIN = 6
# Extraction reads the strips' and channels' long wires slower than the global
# routes did, and run 42 found 324 of them over 90 ps, so the round repairs
# transitions with the flow's own slew margin.
TOP_POST_ROUTE_SLEW_MARGIN = 29

top-final: top-route
	$(STAGE) --name dfs_top/final --stamp $(TOP_BUILD)/final.stamp \
		--inputs $(TOP_BUILD)/route.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_FLOW_SDC) \
		flow/scripts/final_timing.tcl flow/scripts/timing_summary.tcl \
		$(foreach p,$(TOP_PARTITIONS),build/$(p)/final.gds) flow/post_route.mk \
		$(addprefix flow/scripts/,post_route.tcl post_route_extract.tcl post_route_figures.tcl post_route_report.tcl timing_summary.tcl restart_session.sh) \
		--outputs $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.v \
		--values "$(TOP_DONT_USE)" $(TOP_POST_ROUTE_SETUP_MARGIN) $(TOP_POST_ROUTE_HOLD_MARGIN) \
		$(TOP_POST_ROUTE_SLEW_MARGIN) -- $(MAKE) --no-print-directory run-top-final

run-top-final:
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	for suffix in odb gds spef v sdc; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_RESULTS)/6_routed.$$suffix; done
	DFS_VIEWS=$(abspath $(TOP_VIEWS)) POST_ROUTE_SETUP_HELD=scan_en $(MAKE) --no-print-directory -f flow/post_route.mk post-route \
		LEVEL=dfs_top POST_ROUTE_BUILD=$(TOP_POST_ROUTE) POST_ROUTE_ODB=$(TOP_RESULTS)/6_routed.odb \
		POST_ROUTE_SPEF=$(TOP_RESULTS)/6_routed.spef POST_ROUTE_ROUNDS=1 POST_ROUTE_CORES=$(TOP_CORES) \
		POST_ROUTE_SDC=$(TOP_FLOW_SDC) POST_ROUTE_SLEW_MARGIN=$(TOP_POST_ROUTE_SLEW_MARGIN) \
		POST_ROUTE_SETUP_MARGIN=$(TOP_POST_ROUTE_SETUP_MARGIN) POST_ROUTE_HOLD_MARGIN=$(TOP_POST_ROUTE_HOLD_MARGIN) \
		| tee $(TOP_BUILD)/reports/post_route.txt
	for suffix in odb gds spef v sdc; do cp $(TOP_POST_ROUTE)/final.$$suffix $(TOP_RESULTS)/6_final.$$suffix; done
	for suffix in odb gds spef v; do cp $(TOP_POST_ROUTE)/final.$$suffix $(TOP_BUILD)/final.$$suffix; done

top-image:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_RUN)../scripts/final_image.tcl RUN_LOG_NAME_STEM=final_image OR_ARGS=-gui \
		DFS_IMAGE_ODB=$(abspath $(TOP_BUILD))/final.odb DFS_IMAGE_PNG=$(abspath $(TOP_BUILD))/reports/final_full.png
	magick $(TOP_BUILD)/reports/final_full.png -resize x640 -colors 16 -strip $(TOP_BUILD)/reports/final.png
	rm $(TOP_BUILD)/reports/final_full.png

# IR-drop feed points for signoff, from the M9 straps of the floorplan
top-sources: top-floorplan
	DFS_SOURCES_ODB=$(TOP_BUILD)/floorplan.odb DFS_SOURCES_TOML=signoff/dfs_top.sources.toml \
		openroad -no_init -exit $(TOP_FLOW)/power_sources.tcl

# global-route congestion of the strips and channels
top-congestion:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_RUN)congestion_image.tcl RUN_LOG_NAME_STEM=congestion_image OR_ARGS=-gui \
		DFS_IMAGE_PNG=$(abspath $(TOP_BUILD))/reports/congestion_full.png
	magick $(TOP_BUILD)/reports/congestion_full.png -resize x640 -colors 16 -strip $(TOP_BUILD)/reports/congestion.png
	rm $(TOP_BUILD)/reports/congestion_full.png

top-clean:
	rm -rf $(TOP_BUILD)
