FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ECO_TRIAL_OUT ?= build/eco_trial/$(LEVEL)
ECO_TRIAL_CONFIG = flow/$(LEVEL)/config.mk
ECO_TRIAL_MACROS = $(shell sed -n 's/^DFS_MACROS *= *//p' $(ECO_TRIAL_CONFIG))
ECO_TRIAL_FAST_LIBS = $(foreach m,$(ECO_TRIAL_MACROS),$(ECO_TRIAL_OUT)/lib/$(m)_fast.lib)
ECO_TRIAL_DONT_USE = $(shell sed -n 's/^DONT_USE *= *//p' Makefile)

# repair exactly to the ECO's limits unless a margin is asked for (percent of 90 ps, ps)
ECO_TRIAL_SLEW_MARGIN ?= 0
ECO_TRIAL_HOLD_MARGIN ?= 0

.PHONY: eco-trial eco-trial-check eco-trial-bad

# hold and slew repair on a routed database at the ECO revision's limits
eco-trial:
	test -n "$(LEVEL)" -a -f "$(ECO_TRIAL_CONFIG)" || { echo "eco-trial: LEVEL names no flow/LEVEL/config.mk"; exit 2; }
	test -f "$(ODB)" || { echo "eco-trial: ODB=$(ODB) not found"; exit 2; }
	test -f "$(SPEF)" || { echo "eco-trial: SPEF=$(SPEF) not found"; exit 2; }
	mkdir -p $(ECO_TRIAL_OUT)
	rm -f $(ECO_TRIAL_OUT)/report.txt $(ECO_TRIAL_OUT)/changes.txt
	$(if $(ECO_TRIAL_FAST_LIBS),$(MAKE) --no-print-directory -f Makefile LEVEL=$(LEVEL) BUILD=$(ECO_TRIAL_OUT) $(ECO_TRIAL_FAST_LIBS))
	env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath $(ECO_TRIAL_CONFIG)) WORK_HOME=$(abspath $(ECO_TRIAL_OUT)) \
		DFS_BUILD=$(abspath $(ECO_TRIAL_OUT)) DFS_VIEWS=$(abspath build/dfs_top/views) NUM_CORES=4 DONT_USE_CELLS='$(ECO_TRIAL_DONT_USE)' \
		ECO_ODB=$(abspath $(ODB)) ECO_SPEF=$(abspath $(SPEF)) ECO_SDC=$(abspath constraints/$(LEVEL).sdc) \
		ECO_REPORT=$(abspath $(ECO_TRIAL_OUT))/report.txt ECO_CHANGES=$(abspath $(ECO_TRIAL_OUT))/changes.txt \
		ECO_SLEW_MARGIN=$(ECO_TRIAL_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_TRIAL_HOLD_MARGIN) \
		run RUN_SCRIPT=$(abspath flow/scripts/eco_trial.tcl) RUN_LOG_NAME_STEM=eco_trial
	test -s $(ECO_TRIAL_OUT)/report.txt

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
