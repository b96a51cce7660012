FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

POST_ROUTE_BUILD ?= build/post_route/$(LEVEL)
POST_ROUTE_CONFIG = flow/$(LEVEL)/config.mk
POST_ROUTE_ODB ?= build/$(LEVEL)/final.odb
POST_ROUTE_SDC ?= constraints/$(LEVEL).sdc
POST_ROUTE_CORES ?= 4

# with an empty SPEF the source database is extracted first
POST_ROUTE_SPEF ?= $(basename $(POST_ROUTE_ODB)).spef

# empty keeps the SDC's own figures (ps)
POST_ROUTE_HOLD_UNCERTAINTY ?=
POST_ROUTE_MAX_SLEW ?=

# repair targets past the limits (percent of the slew limit, ps)
# A setup margin makes repair_timing go on past a met path, and on the slice
# it ended worse than where it started (-6.2 ps, after +2.5 ps on the way).
POST_ROUTE_SLEW_MARGIN ?= 5
POST_ROUTE_SETUP_MARGIN ?= 0
# at 2 ps the slice's ECO revision signed off at +2.7 ps (run 58)
POST_ROUTE_HOLD_MARGIN ?= 5

# New wires couple into untouched neighbours, which only the extraction after
# routing shows, so a second round repairs what the first one left.
POST_ROUTE_ROUNDS ?= 2

# A detailed route that stops on a pin without an access point (DRT-1231) is
# started again from the round's input database in a fresh session, with the
# named nets' wires destroyed up front. After this many restarts, or when no
# new net is named, one last session destroys every signal wire.
POST_ROUTE_ACCESS_RETRIES ?= 2

# A repair that stops on a net whose global route misses a pin (RSZ-0074) is
# started again from the round's input database in a fresh session, with the
# named nets kept out of the repair, up to this many times.
POST_ROUTE_TREE_RETRIES ?= 3

# whether a round left no violation after extraction
POST_ROUTE_CLEAN = awk '$$1 ~ /^(setup|hold|slew)_violations_after$$/ { seen++; if ($$2 !~ /^[0-9]+$$/ || $$2 > 0) left = 1 } \
	END { exit (seen != 3 || left) }'

POST_ROUTE_PARAMETERS = LEVEL=$(LEVEL) POST_ROUTE_SDC=$(POST_ROUTE_SDC) POST_ROUTE_CORES=$(POST_ROUTE_CORES) \
	POST_ROUTE_HOLD_UNCERTAINTY=$(POST_ROUTE_HOLD_UNCERTAINTY) POST_ROUTE_MAX_SLEW=$(POST_ROUTE_MAX_SLEW) \
	POST_ROUTE_SLEW_MARGIN=$(POST_ROUTE_SLEW_MARGIN) POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN)

.PHONY: post-route post-route-eco post-route-round post-route-check post-route-summary

# the ECO revision's limits
post-route-eco: POST_ROUTE_HOLD_UNCERTAINTY = 10
post-route-eco: POST_ROUTE_MAX_SLEW = 90
post-route-eco: post-route

# repair and incremental route of a routed level, in rounds, each with its
# extraction, GDS and netlist
post-route:
	test -n "$(LEVEL)" -a -f "$(POST_ROUTE_CONFIG)" || { echo "post-route: LEVEL names no flow/LEVEL/config.mk"; exit 2; }
	test -f "$(POST_ROUTE_ODB)" || { echo "post-route: POST_ROUTE_ODB=$(POST_ROUTE_ODB) not found"; exit 2; }
	test -z "$(POST_ROUTE_SPEF)" -o -f "$(POST_ROUTE_SPEF)" || { echo "post-route: POST_ROUTE_SPEF=$(POST_ROUTE_SPEF) not found"; exit 2; }
	rm -rf $(POST_ROUTE_BUILD)/round* $(POST_ROUTE_BUILD)/final.* $(POST_ROUTE_BUILD)/baseline.txt $(POST_ROUTE_BUILD)/report*.txt
	mkdir -p $(POST_ROUTE_BUILD)
	odb=$(POST_ROUTE_ODB); spef=$(POST_ROUTE_SPEF); \
	for round in $$(seq 1 $(POST_ROUTE_ROUNDS)); do \
	  round_build=$(POST_ROUTE_BUILD)/round$$round; \
	  $(MAKE) --no-print-directory -f flow/post_route.mk post-route-round $(POST_ROUTE_PARAMETERS) \
	    ROUND_BUILD=$$round_build ROUND_ODB=$$odb ROUND_SPEF=$$spef \
	    POST_ROUTE_BASELINE=$(POST_ROUTE_BUILD)/baseline.txt; \
	  odb=$$round_build/final.odb; spef=$$round_build/final.spef; \
	  cp $$round_build/report.txt $(POST_ROUTE_BUILD)/report_round$$round.txt; \
	  if $(POST_ROUTE_CLEAN) $$round_build/report.txt; then \
	    break; \
	  fi; \
	done; \
	for suffix in odb gds spef v sdc; do cp $$round_build/final.$$suffix $(POST_ROUTE_BUILD)/final.$$suffix; done
	$(MAKE) --no-print-directory -f flow/post_route.mk post-route-summary POST_ROUTE_BUILD=$(POST_ROUTE_BUILD)

ROUND_RESULTS = $(ROUND_BUILD)/results/asap7/$(LEVEL)/base
ROUND_MACROS = $(shell sed -n 's/^DFS_MACROS *= *//p' $(POST_ROUTE_CONFIG))
ROUND_FAST_LIBS = $(foreach m,$(ROUND_MACROS),$(ROUND_BUILD)/lib/$(m)_fast.lib)
ROUND_PARASITICS = $(if $(ROUND_SPEF),$(abspath $(ROUND_SPEF)),$(abspath $(ROUND_RESULTS))/5_3_source.spef)
ROUND_DONT_USE = $(shell sed -n 's/^DONT_USE *= *//p' Makefile)
PINNED ?= $(CURDIR)/flow/scripts/pinned.sh $(CURDIR)
ROUND_ORFS = $(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(POST_ROUTE_CONFIG)) WORK_HOME=$(abspath $(ROUND_BUILD)) \
	DFS_BUILD=$(abspath $(ROUND_BUILD)) SDC_FILE=$(abspath $(POST_ROUTE_SDC)) NUM_CORES=$(POST_ROUTE_CORES) \
	DONT_USE_CELLS='$(ROUND_DONT_USE)' \
	POST_ROUTE_ODB=$(abspath $(ROUND_ODB)) POST_ROUTE_SPEF=$(ROUND_PARASITICS) POST_ROUTE_SDC=$(abspath $(POST_ROUTE_SDC)) \
	POST_ROUTE_HOLD_UNCERTAINTY=$(POST_ROUTE_HOLD_UNCERTAINTY) POST_ROUTE_MAX_SLEW=$(POST_ROUTE_MAX_SLEW) \
	POST_ROUTE_SLEW_MARGIN=$(POST_ROUTE_SLEW_MARGIN) POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN) \
	POST_ROUTE_OUTPUT=$(abspath $(ROUND_RESULTS))/5_route.odb POST_ROUTE_BASELINE=$(abspath $(POST_ROUTE_BASELINE)) \
	POST_ROUTE_REPORT=$(abspath $(ROUND_BUILD))/report.txt POST_ROUTE_CHANGES=$(abspath $(ROUND_BUILD))/changes.txt \
	POST_ROUTE_ACCESS_NETS=$(abspath $(ROUND_BUILD))/access_nets.txt POST_ROUTE_ACCESS_STOP=$(abspath $(ROUND_BUILD))/access_stop.txt \
	$(ROUND_PASSED)

# Settings that the callers give this file in the environment (the top's
# views and partition GDS, the held setup and the port buffers) are named on
# the tool's command line, since the pinned tool run gets none of the
# environment.
ROUND_PASSED = $(foreach v,DFS_VIEWS DFS_PARTITION_GDS POST_ROUTE_SETUP_HELD POST_ROUTE_PORT_BUFFERS POST_ROUTE_SKIP_SETUP,\
	$(if $(value $(v)),$(v)="$($(v))"))

# one round: repair and route, then the flow's own extraction, timing, GDS and netlist
post-route-round:
	mkdir -p $(ROUND_BUILD)
	$(if $(ROUND_FAST_LIBS),$(MAKE) --no-print-directory -f Makefile LEVEL=$(LEVEL) BUILD=$(ROUND_BUILD) $(ROUND_FAST_LIBS))
	$(if $(ROUND_SPEF),,$(ROUND_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_3_post_route_extract)
	: > $(ROUND_BUILD)/access_nets.txt
	: > $(ROUND_BUILD)/tree_nets.txt
	flow/scripts/restart_session.sh --name post-route --log-dir $(ROUND_BUILD)/logs/asap7/$(LEVEL)/base \
	  --stem 5_4_post_route --stem-var RUN_LOG_NAME_STEM --attempt-var POST_ROUTE_ATTEMPT \
	  --tree-nets $(abspath $(ROUND_BUILD))/tree_nets.txt --tree-var POST_ROUTE_TREE_NETS \
	  --tree-retries $(POST_ROUTE_TREE_RETRIES) \
	  --access-stop $(ROUND_BUILD)/access_stop.txt --access-nets $(ROUND_BUILD)/access_nets.txt \
	  --access-retries $(POST_ROUTE_ACCESS_RETRIES) --reroute-var POST_ROUTE_REROUTE_ALL \
	  -- $(ROUND_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/post_route.tcl)
	$(MAKE) --no-print-directory -f flow/post_route.mk post-route-check POST_ROUTE_REPORT=$(ROUND_BUILD)/report.txt
	$(ROUND_ORFS) do-finish
	$(ROUND_ORFS) do-gds
	$(ROUND_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/post_route_report.tcl) RUN_LOG_NAME_STEM=6_post_route_report
	for suffix in odb gds spef v sdc; do cp $(ROUND_RESULTS)/6_final.$$suffix $(ROUND_BUILD)/final.$$suffix; done

# A missing or unreadable count fails like a marker does.
post-route-check:
	awk '$$1 == "drc_markers" || $$1 == "antenna_nets" { seen[$$1] = 1; \
	    if ($$2 !~ /^[0-9]+$$/) { print "post-route: unreadable " $$0; bad = 1 } \
	    else if ($$2 > 0) { print "post-route: " $$2 " " $$1 " left after detailed route"; bad = 1 } } \
	  END { if (!seen["drc_markers"] || !seen["antenna_nets"]) { print "post-route: no marker counts in $(POST_ROUTE_REPORT)"; bad = 1 } \
	    exit bad }' $(POST_ROUTE_REPORT)

# changes of the last round against the level's database, figures before the first and after the last
post-route-summary:
	@awk 'FNR == 1 { round++ } round == 1 && $$1 ~ /_before(_ps)?$$/ { before[$$1] = $$2 } { value[$$1] = $$2 } \
	  END { cells = value["logic_cells"]; \
	    printf "%d round(s)\n\n%-10s %8s %8s\n", round, "cells", "count", "percent"; \
	    split("added resized moved removed", kinds, " "); \
	    for (i = 1; i <= 4; i++) printf "%-10s %8d %8.3f\n", kinds[i], value["cells_" kinds[i]], 100 * value["cells_" kinds[i]] / cells; \
	    printf "of %d logic cells, %d routing markers and %d antenna nets after the last round\n\n", \
	      cells, value["drc_markers"], value["antenna_nets"]; \
	    printf "%-22s %10s %10s\n", "", "before", "after"; \
	    split("setup_wns_slow hold_wns_slow setup_wns_fast hold_wns_fast worst_slew", figures, " "); \
	    for (i = 1; i <= 5; i++) printf "%-22s %10s %10s\n", figures[i] " (ps)", before[figures[i] "_before_ps"], value[figures[i] "_after_ps"]; \
	    split("setup_violations hold_violations slew_violations", counts, " "); \
	    for (i = 1; i <= 3; i++) { printf "%-22s %10s %10s\n", counts[i], before[counts[i] "_before"], value[counts[i] "_after"]; \
	      left += value[counts[i] "_after"] } \
	    if (left) printf "\npost-route: %d violations left after the last round\n", left }' \
	  $(sort $(wildcard $(POST_ROUTE_BUILD)/report_round*.txt))
