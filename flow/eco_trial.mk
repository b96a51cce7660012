FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ECO_TRIAL_OUT ?= build/eco_trial/$(LEVEL)
ECO_TRIAL_CONFIG = flow/$(LEVEL)/config.mk
ECO_TRIAL_MACROS = $(shell sed -n 's/^DFS_MACROS *= *//p' $(ECO_TRIAL_CONFIG))
ECO_TRIAL_FAST_LIBS = $(foreach m,$(ECO_TRIAL_MACROS),$(ECO_TRIAL_OUT)/lib/$(m)_fast.lib)
ECO_TRIAL_DONT_USE = $(shell sed -n 's/^DONT_USE *= *//p' Makefile)

ECO_TRIAL_CORES ?= 4

# the post-route stage's inputs and settings for the level (flow/eco.mk, flow/post_route.mk)
ECO_TRIAL_TOP = $(filter dfs_top,$(LEVEL))
ECO_TRIAL_SDC = $(if $(ECO_TRIAL_TOP),$(TOP_FLOW_SDC),constraints/$(LEVEL).sdc)
ECO_TRIAL_VIEWS = $(if $(ECO_TRIAL_TOP),$(ECO_VIEWS),build/dfs_top/views)
ECO_TRIAL_SLEW_MARGIN ?= $(if $(ECO_TRIAL_TOP),$(TOP_ECO_SLEW_MARGIN),$(POST_ROUTE_SLEW_MARGIN))
ECO_TRIAL_SETUP_MARGIN ?= $(if $(ECO_TRIAL_TOP),$(TOP_POST_ROUTE_SETUP_MARGIN),$(POST_ROUTE_SETUP_MARGIN))
ECO_TRIAL_HOLD_MARGIN ?= $(if $(ECO_TRIAL_TOP),$(TOP_POST_ROUTE_HOLD_MARGIN),$(POST_ROUTE_HOLD_MARGIN))
ECO_TRIAL_SETUP_HELD = $(if $(ECO_TRIAL_TOP),scan_en)
ECO_TRIAL_PORT_BUFFERS = $(if $(ECO_TRIAL_TOP),1,0)

.PHONY: eco-trial eco-trial-session eco-trial-check eco-trial-bad

# the stage's slew, setup and hold repair on a routed database, without the route
eco-trial:
	test -n "$(LEVEL)" -a -f "$(ECO_TRIAL_CONFIG)" || { echo "eco-trial: LEVEL names no flow/LEVEL/config.mk"; exit 2; }
	test -f "$(ODB)" || { echo "eco-trial: ODB=$(ODB) not found"; exit 2; }
	test -f "$(SPEF)" || { echo "eco-trial: SPEF=$(SPEF) not found"; exit 2; }
	test -z "$(ECO_TRIAL_TOP)" -o -f "$(ECO_VIEWS)/dfs_slice.lef" || { echo "eco-trial: no ECO views in $(ECO_VIEWS), run make eco-views first"; exit 2; }
	mkdir -p $(ECO_TRIAL_OUT)
	rm -f $(ECO_TRIAL_OUT)/report.txt $(ECO_TRIAL_OUT)/changes.txt
	$(if $(ECO_TRIAL_FAST_LIBS),$(MAKE) --no-print-directory -f Makefile LEVEL=$(LEVEL) BUILD=$(ECO_TRIAL_OUT) $(ECO_TRIAL_FAST_LIBS))
	: > $(ECO_TRIAL_OUT)/tree_nets.txt
	flow/scripts/restart_session.sh --name eco-trial --log-dir $(ECO_TRIAL_OUT)/logs/asap7/$(LEVEL)/base \
	  --stem eco_trial --stem-var ECO_TRIAL_STEM \
	  --tree-nets $(abspath $(ECO_TRIAL_OUT))/tree_nets.txt --tree-var ECO_TRIAL_TREE_NETS \
	  --tree-retries $(POST_ROUTE_TREE_RETRIES) \
	  -- $(MAKE) --no-print-directory -f Makefile eco-trial-session LEVEL=$(LEVEL) ODB=$(ODB) SPEF=$(SPEF) \
	  ECO_TRIAL_OUT=$(ECO_TRIAL_OUT)
	test -s $(ECO_TRIAL_OUT)/report.txt

# one session of the trial; a later one names the nets that stopped earlier ones
eco-trial-session:
	$(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath $(ECO_TRIAL_CONFIG)) WORK_HOME=$(abspath $(ECO_TRIAL_OUT)) \
		DFS_BUILD=$(abspath $(ECO_TRIAL_OUT)) DFS_VIEWS=$(abspath $(ECO_TRIAL_VIEWS)) NUM_CORES=$(ECO_TRIAL_CORES) \
		DONT_USE_CELLS='$(ECO_TRIAL_DONT_USE)' SDC_FILE=$(abspath $(ECO_TRIAL_SDC)) \
		POST_ROUTE_ODB=$(abspath $(ODB)) POST_ROUTE_SPEF=$(abspath $(SPEF)) POST_ROUTE_SDC=$(abspath $(ECO_TRIAL_SDC)) \
		POST_ROUTE_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) POST_ROUTE_MAX_SLEW=$(ECO_MAX_SLEW) \
		POST_ROUTE_SLEW_MARGIN=$(ECO_TRIAL_SLEW_MARGIN) POST_ROUTE_SETUP_MARGIN=$(ECO_TRIAL_SETUP_MARGIN) \
		POST_ROUTE_HOLD_MARGIN=$(ECO_TRIAL_HOLD_MARGIN) POST_ROUTE_SETUP_HELD=$(ECO_TRIAL_SETUP_HELD) \
		POST_ROUTE_PORT_BUFFERS=$(ECO_TRIAL_PORT_BUFFERS) \
		ECO_REPORT=$(abspath $(ECO_TRIAL_OUT))/report.txt ECO_CHANGES=$(abspath $(ECO_TRIAL_OUT))/changes.txt \
		$(if $(ECO_TRIAL_TREE_NETS),POST_ROUTE_TREE_NETS=$(ECO_TRIAL_TREE_NETS)) \
		run RUN_SCRIPT=$(abspath flow/scripts/eco_trial.tcl) RUN_LOG_NAME_STEM=$(ECO_TRIAL_STEM)

# the report against the ECO's limits
eco-trial-check:
	python3 scripts/check_eco_trial.py $(ECO_TRIAL_OUT)/report.txt --report $(ECO_TRIAL_OUT)/check.json

# a doctored copy with the counts past both limits must fail on exactly those two
eco-trial-bad:
	if python3 scripts/check_eco_trial.py $(ECO_TRIAL_OUT)/report.txt --doctor \
	    --report $(ECO_TRIAL_OUT)/check_doctored.json > $(ECO_TRIAL_OUT)/check_doctored.txt 2>&1; then \
	  echo "check_eco_trial.py passed the doctored report"; exit 1; \
	fi
	cat $(ECO_TRIAL_OUT)/check_doctored.txt
	test $$(grep -c '^FAIL' $(ECO_TRIAL_OUT)/check_doctored.txt) -eq 2
	grep -q '^check_eco_trial: 2 failed' $(ECO_TRIAL_OUT)/check_doctored.txt
