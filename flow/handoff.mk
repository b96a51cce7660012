HANDOFF_BUILD ?= build/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_LEVELS ?= dfs_slice dfs_classifier dfs_top
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORES ?= 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_PARTITIONS = dfs_slice dfs_classifier
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# one level of one revision, set by the handoff target
HANDOFF_REVISION ?= base
HANDOFF_LEVEL ?= dfs_slice
HANDOFF_NAME = $(HANDOFF_LEVEL)$(if $(filter eco,$(HANDOFF_REVISION)),_eco)
HANDOFF_OUT = $(HANDOFF_BUILD)/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_WORK = $(HANDOFF_BUILD)/work/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL)
HANDOFF_CONFIG = signoff/$(HANDOFF_NAME).toml
HANDOFF_REPORT = $(HANDOFF_SIGNOFF)/$(HANDOFF_NAME)/report.json

# HANDOFF_SOURCE_<revision>_<level> points one level at another folder
HANDOFF_SOURCE = $(or $(HANDOFF_SOURCE_$(HANDOFF_REVISION)_$(HANDOFF_LEVEL)),build/$(HANDOFF_NAME))
HANDOFF_ODB = $(HANDOFF_SOURCE)/final.odb
HANDOFF_GDS = $(HANDOFF_SOURCE)/final.gds
# top-final leaves the top's extraction in the ORFS results only
HANDOFF_SPEF = $(firstword $(wildcard $(HANDOFF_SOURCE)/final.spef \
	$(HANDOFF_SOURCE)/results/asap7/$(HANDOFF_LEVEL)/base/6_final.spef) $(HANDOFF_SOURCE)/final.spef)
HANDOFF_VIEW_LIBS = $(if $(filter dfs_top,$(HANDOFF_LEVEL)),\
	$(foreach p,$(HANDOFF_PARTITIONS),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE)/views/$(p)_$(c).lib)))
HANDOFF_MACROS = $(shell sed -n 's/^DFS_MACROS *= *//p' flow/$(HANDOFF_LEVEL)/config.mk)
HANDOFF_FAST_LIBS = $(foreach m,$(HANDOFF_MACROS),$(HANDOFF_WORK)/lib/$(m)_fast.lib)

HANDOFF_MODES = $(shell test -f $(HANDOFF_CONFIG) && python3 flow/handoff/modes.py $(HANDOFF_CONFIG) --names)
HANDOFF_FILES = $(addprefix $(HANDOFF_OUT)/$(HANDOFF_LEVEL),.gds .lef .v \
	$(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef $(foreach m,$(HANDOFF_MODES),_$(m)_$(c).sdc))) \
	$(HANDOFF_OUT)/signoff/report.json

# Through flow/scripts/pinned.sh like every other tool run, so that the
# views do not depend on the checkout's path or the caller's environment;
# every setting is on the command line.
HANDOFF_ORFS = $(PINNED) env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(HANDOFF_LEVEL)/config.mk) WORK_HOME=$(abspath $(HANDOFF_WORK)) \
	DFS_BUILD=$(abspath $(HANDOFF_WORK)) DFS_VIEWS=$(abspath $(HANDOFF_WORK))/views NUM_CORES=$(HANDOFF_CORES) \
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF))

# The top's config lists the partitions' slow views as its extra libraries,
# which the scripts read at typ too, so the typ views are named instead.
handoff_libs = $(if $(filter dfs_top/typ,$(HANDOFF_LEVEL)/$(1)),\
	ADDITIONAL_LIBS="$(foreach p,$(HANDOFF_PARTITIONS),$(abspath $(HANDOFF_WORK))/views/$(p)_typ.lib)")

define handoff_level
	$(HANDOFF_MAKE) handoff-level HANDOFF_REVISION=$(1) HANDOFF_LEVEL=$(2)

endef

# abstract and Liberty as for the top's own views, from the level's SDC
# with the revision's variables
define handoff_view
	$(HANDOFF_ORFS) $(call handoff_libs,$(1)) DFS_VIEW_SOURCE=$(abspath $(HANDOFF_ODB)) DFS_VIEW_STAGE=final \
		DFS_VIEW_SPEF=$(abspath $(HANDOFF_SPEF)) DFS_VIEW_SDC=$(abspath $(HANDOFF_WORK))/$(HANDOFF_LEVEL).sdc \
		DFS_VIEW_CORNER=$(1) run RUN_SCRIPT=$(abspath flow/dfs_top/views.tcl) RUN_LOG_NAME_STEM=views_$(1)

endef

# the effective SDC of each mode as sign-off reads it, and the netlist once
define handoff_modes
	netlist=$(abspath $(HANDOFF_OUT))/$(HANDOFF_LEVEL).v; \
	while IFS=$$'\t' read -r mode sdc variables; do \
	  $(HANDOFF_ORFS) $(call handoff_libs,$(1)) HANDOFF_CORNER=$(1) HANDOFF_NETLIST=$$netlist \
	    HANDOFF_MODE_SDC="$$sdc" HANDOFF_MODE_VARS="$$variables" \
	    HANDOFF_SDC=$(abspath $(HANDOFF_OUT))/$(HANDOFF_LEVEL)_$${mode}_$(1).sdc \
	    run RUN_SCRIPT=$(abspath flow/handoff/mode.tcl) RUN_LOG_NAME_STEM=mode_$${mode}_$(1) < /dev/null; \
	  netlist=; \
	done < $(HANDOFF_WORK)/modes.txt

endef

.PHONY: handoff handoff-level run-handoff-level

handoff:
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(revision),$(level))))

handoff-level:
	case "$(HANDOFF_REVISION)" in base|eco) ;; \
	  *) echo "handoff: revision '$(HANDOFF_REVISION)' is neither base nor eco"; exit 2;; esac
	test -f flow/$(HANDOFF_LEVEL)/config.mk || { echo "handoff: no level '$(HANDOFF_LEVEL)'"; exit 2; }
	for file in $(HANDOFF_CONFIG) $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF) $(HANDOFF_VIEW_LIBS) $(HANDOFF_REPORT); do \
	  test -f $$file || { echo "handoff: the $(HANDOFF_REVISION) revision of $(HANDOFF_LEVEL) has no $$file"; exit 1; }; \
	done
	$(STAGE) --name handoff/$(HANDOFF_REVISION)/$(HANDOFF_LEVEL) --stamp $(HANDOFF_WORK)/handoff.stamp \
		--inputs $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SPEF) $(HANDOFF_VIEW_LIBS) $(HANDOFF_REPORT) $(HANDOFF_CONFIG) \
		constraints/$(HANDOFF_LEVEL).sdc $(wildcard constraints/$(HANDOFF_LEVEL)_*.sdc) /opt/signoff/sdc.tcl \
		flow/$(HANDOFF_LEVEL)/config.mk flow/common flow/dfs_top/views.tcl flow/handoff flow/handoff.mk \
		--outputs $(HANDOFF_FILES) \
		-- $(HANDOFF_MAKE) run-handoff-level HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
		HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)

run-handoff-level:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)/views
	python3 flow/handoff/signoff_report.py $(HANDOFF_REPORT) --layout $(HANDOFF_GDS) $(HANDOFF_ODB) \
		--out $(HANDOFF_OUT)/signoff
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/$(HANDOFF_LEVEL).gds

# ASAP7 has one RC set, so every corner gets the flow's one extraction
	$(foreach c,$(HANDOFF_CORNERS),cp $(HANDOFF_SPEF) $(HANDOFF_OUT)/$(HANDOFF_LEVEL)_$(c).spef;)

	$(if $(HANDOFF_FAST_LIBS),$(MAKE) --no-print-directory -f Makefile LEVEL=$(HANDOFF_LEVEL) BUILD=$(HANDOFF_WORK) $(HANDOFF_FAST_LIBS))
	$(if $(HANDOFF_VIEW_LIBS),cp $(HANDOFF_VIEW_LIBS) $(HANDOFF_WORK)/views/)

# the mode sessions first, since they check the SPEF against the database
	python3 flow/handoff/modes.py $(HANDOFF_CONFIG) > $(HANDOFF_WORK)/modes.txt
	$(foreach c,$(HANDOFF_CORNERS),$(call handoff_modes,$(c)))

	python3 flow/handoff/modes.py $(HANDOFF_CONFIG) --preamble | cat - constraints/$(HANDOFF_LEVEL).sdc \
		> $(HANDOFF_WORK)/$(HANDOFF_LEVEL).sdc
	$(foreach c,$(HANDOFF_CORNERS),$(call handoff_view,$(c)))
	cp $(HANDOFF_WORK)/views/$(HANDOFF_LEVEL).lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/$(HANDOFF_LEVEL)_$(c).lib) \
		$(HANDOFF_OUT)/
	ls -l $(HANDOFF_OUT) $(HANDOFF_OUT)/signoff
