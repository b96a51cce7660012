# flat timing of dfs_top with every partition's final netlist and parasitics

FLAT_BUILD ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/dfs_top/results/asap7/dfs_top/base/6_final.v
FLAT_TOP_SPEF ?= build/dfs_top/results/asap7/dfs_top/base/6_final.spef
FLAT_SLICE_NETLIST ?= build/dfs_slice/results/asap7/dfs_slice/base/6_final.v
FLAT_SLICE_SPEF ?= build/dfs_slice/results/asap7/dfs_slice/base/6_final.spef
FLAT_CLASSIFIER_NETLIST ?= build/dfs_classifier/results/asap7/dfs_classifier/base/6_final.v
FLAT_CLASSIFIER_SPEF ?= build/dfs_classifier/results/asap7/dfs_classifier/base/6_final.spef
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4
# a shorter core period for the run that the judge must fail
FLAT_CORE_PERIOD ?=
# the ECO revision's hold uncertainty and transition limit (ps); empty keeps the SDC's
FLAT_HOLD_UNCERTAINTY ?=
FLAT_MAX_TRANSITION ?=

# A SPEF variable set to none marks that level's parasitics as missing. The
# run then still times every path, and the judge fails it as incomplete.
FLAT_SPEFS = $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_CLASSIFIER_SPEF)
FLAT_STITCHED = $(if $(filter none,$(FLAT_SPEFS)),none,$(FLAT_BUILD)/stitched.spef)

# the partitions and the top map to the same Vt list
flat_libs = $(shell env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/dfs_top/config.mk) WORK_HOME=$(abspath $(FLAT_BUILD)) \
	print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: *//')
FLAT_SRAMS = $(shell sed -n 's/^DFS_MACROS *= *//p' flow/dfs_slice/config.mk flow/dfs_classifier/config.mk)
FLAT_SRAM_LIBS = $(foreach m,$(FLAT_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

define flat_session
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(3))" FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
		FLAT_CLASSIFIER_NETLIST=$(FLAT_CLASSIFIER_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_CLASSIFIER_SPEF=$(FLAT_CLASSIFIER_SPEF) \
		FLAT_STITCHED_SPEF=$(FLAT_STITCHED) FLAT_SDC_DIR=constraints FLAT_CORE_PERIOD=$(FLAT_CORE_PERIOD) \
		FLAT_HOLD_UNCERTAINTY=$(FLAT_HOLD_UNCERTAINTY) FLAT_MAX_TRANSITION=$(FLAT_MAX_TRANSITION) \
		FLAT_REPORT=$(FLAT_BUILD)/$(1)_$(2).txt \
		sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/scripts/flat_timing.tcl \
		> $(FLAT_BUILD)/$(1)_$(2).log 2>&1 || echo "flat-timing: sta failed in $(1) at $(2), see $(FLAT_BUILD)/$(1)_$(2).log"

endef

.PHONY: flat-timing

# One sta session for each mode and corner, because two corners in one session
# mix their clock latencies and a second SDC can't replace the first one's
# port delays. A failed session leaves no report, which the judge fails.
flat-timing: $(filter $(FLAT_BUILD)/%,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_CLASSIFIER_NETLIST))
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/*.txt $(FLAT_BUILD)/*.log $(FLAT_BUILD)/stitched.spef
	$(if $(filter none,$(FLAT_STITCHED)),,python3 flow/scripts/stitch_spef.py --top $(FLAT_TOP_SPEF) \
		--partition dfs_slice=$(FLAT_SLICE_SPEF) --partition dfs_classifier=$(FLAT_CLASSIFIER_SPEF) \
		--out $(FLAT_STITCHED) || echo "flat-timing: stitch_spef.py failed")
	$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),SS,WC)$(call flat_session,$(mode),FF,BC))
	python3 scripts/check_flat_timing.py $(FLAT_BUILD) --modes $(FLAT_MODES) --report $(FLAT_BUILD)/check_flat_timing.json

# netlists of unfinished levels for trial runs, without the physical-only cells
define flat_netlist
	mkdir -p $(dir $(2))
	printf '%s\n' 'read_db $(1)' 'set physical {}' \
		'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { if { [$$master getType] in {CORE_WELLTAP CORE_SPACER} } { lappend physical [$$master getName] } } }' \
		'write_verilog -remove_cells $$physical $(2)' | openroad -no_init -threads $(FLAT_THREADS)
	test -s $(2)
endef

$(FLAT_BUILD)/%_place.v: build/%/place.odb
	$(call flat_netlist,$<,$@)

$(FLAT_BUILD)/%_cts.v: build/%/cts.odb
	$(call flat_netlist,$<,$@)

# The classifier's SPEF loses the network of its first net with a load and no
# port, and the check must fail on that driver alone, in both corners. Items
# that already fail on the real reports are set aside, so flat-timing runs first.
FLAT_BAD = $(FLAT_BUILD)/bad
FLAT_BAD_LINES = "FAIL func SS parasitics" "FAIL func FF parasitics"

.PHONY: flat-timing-bad

flat-timing-bad:
	test -s $(FLAT_BUILD)/func_SS.txt -a -s $(FLAT_BUILD)/func_FF.txt \
		|| { echo "FAIL flat-timing-bad: no real reports in $(FLAT_BUILD), run flat-timing first"; exit 1; }
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	awk -v dropped=$(FLAT_BAD)/dropped_net.txt ' \
		$$1 ~ /^\*[A-Z]/ { map = $$1 == "*NAME_MAP" } \
		map && $$1 ~ /^\*[0-9]+$$/ { name[$$1] = $$2 } \
		$$1 == "*D_NET" && !done { held = 1; block = ""; ports = 0; loads = 0; net = ($$2 in name) ? name[$$2] : $$2 } \
		held { block = block $$0 "\n"; ports += ($$1 == "*P"); loads += ($$1 == "*I" && $$3 == "I") } \
		held && $$1 != "*END" { next } \
		held { held = 0; \
			if (!ports && loads && net ~ /^[A-Za-z_][A-Za-z0-9_]*$$/) { done = 1; print net > dropped } else { printf "%s", block }; \
			next } \
		{ print }' $(FLAT_CLASSIFIER_SPEF) > $(FLAT_BAD)/dfs_classifier.spef
	test -s $(FLAT_BAD)/dropped_net.txt || { echo "FAIL flat-timing-bad: no net to drop in $(FLAT_CLASSIFIER_SPEF)"; exit 1; }
	echo "flat-timing-bad: u_classifier/$$(cat $(FLAT_BAD)/dropped_net.txt) has no parasitics"

# the check must fail
	if $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_BAD)/run FLAT_MODES=func \
		FLAT_CLASSIFIER_SPEF=$(FLAT_BAD)/dfs_classifier.spef > $(FLAT_BAD)/output.txt 2>&1; then \
		cat $(FLAT_BAD)/output.txt; echo "FAIL flat-timing-bad: the check passed without the net's parasitics"; exit 1; \
	fi
	grep '^FAIL\|^check_flat_timing:' $(FLAT_BAD)/output.txt

# exactly the dropped net in both corners, and nothing else new
	for corner in SS FF; do \
		grep -qx "unannotated_drivers 1" $(FLAT_BAD)/run/func_$$corner.txt \
		&& grep -qx "unannotated_example [^ ]* u_classifier/$$(cat $(FLAT_BAD)/dropped_net.txt)" $(FLAT_BAD)/run/func_$$corner.txt \
		|| { echo "FAIL flat-timing-bad: func $$corner does not name the dropped net as the one unannotated driver"; exit 1; }; \
	done
	python3 scripts/check_flat_timing.py $(FLAT_BUILD) --modes func --report $(FLAT_BAD)/check_real.json \
		> $(FLAT_BAD)/check_real.txt 2>&1 || true
	grep -q '^check_flat_timing: ' $(FLAT_BAD)/check_real.txt \
		|| { cat $(FLAT_BAD)/check_real.txt; echo "FAIL flat-timing-bad: the real reports were not checked"; exit 1; }
	sed -n 's/^\(FAIL [^:]*\):.*/\1/p' $(FLAT_BAD)/check_real.txt | sort > $(FLAT_BAD)/failed_real.txt
	sed -n 's/^\(FAIL [^:]*\):.*/\1/p' $(FLAT_BAD)/output.txt | sort | comm -13 $(FLAT_BAD)/failed_real.txt - \
		> $(FLAT_BAD)/failed_new.txt
	printf '%s\n' $(FLAT_BAD_LINES) | sort > $(FLAT_BAD)/failed_expected.txt
	diff $(FLAT_BAD)/failed_expected.txt $(FLAT_BAD)/failed_new.txt \
		|| { echo "FAIL flat-timing-bad: the new FAIL lines are not exactly the dropped net's"; exit 1; }
	@echo "PASS flat-timing-bad: the check failed on the SPEF without one net's parasitics"
