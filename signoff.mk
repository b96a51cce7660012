# make signoff: every level from its sources to GDS, the signoff command on
# each, then the project's own checks. Every step runs even after a failure,
# and the summary lists each one.

SIGNOFF_OUT = build/signoff_make
SIGNOFF_PARTITIONS = dfs_slice dfs_classifier

define signoff_step
	@mkdir -p $(SIGNOFF_OUT)
	@echo "== $(1)"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then echo "PASS $(1)" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	  else echo "FAIL $(1) (see $(SIGNOFF_OUT)/$(1).log)" | tee -a $(SIGNOFF_OUT)/summary.txt; fi

endef

.PHONY: signoff signoff-build signoff-runs signoff-checks

signoff:
	@rm -rf $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory signoff-build signoff-runs signoff-checks
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt

signoff-build:
	$(foreach p,$(SIGNOFF_PARTITIONS),$(call signoff_step,build-$(p),$(MAKE) --no-print-directory final final-image LEVEL=$(p)))
	$(call signoff_step,build-dfs_top,$(MAKE) --no-print-directory top-final top-image)

# partitions first, since the top's levels check reads their verdicts
signoff-runs:
	$(foreach p,$(SIGNOFF_PARTITIONS),$(call signoff_step,signoff-$(p),signoff run signoff/$(p).toml -j 8 --record))
	$(call signoff_step,signoff-dfs_top,signoff run signoff/dfs_top.toml -j 8 --record)

signoff-checks:
	$(call signoff_step,reset-x,$(MAKE) --no-print-directory reset-x)
	$(call signoff_step,reset-x-bad,$(MAKE) --no-print-directory reset-x-bad)
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,scan-shift-$(l),$(MAKE) --no-print-directory scan-shift LEVEL=$(l)))
	$(call signoff_step,scan-shift-bad,$(MAKE) --no-print-directory scan-shift-bad)
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,layout-figures-$(l),$(MAKE) --no-print-directory layout-figures LEVEL=$(l)))
	$(call signoff_step,layout-check,$(MAKE) --no-print-directory layout-check)
	$(call signoff_step,layout-check-bad,$(MAKE) --no-print-directory layout-check-bad)
	$(foreach l,$(SIGNOFF_PARTITIONS),$(call signoff_step,eco-trial-$(l),$(MAKE) --no-print-directory eco-trial eco-trial-check LEVEL=$(l) \
		ODB=build/$(l)/route.odb SPEF=build/$(l)/final.spef))
	$(call signoff_step,eco-trial-dfs_top,$(MAKE) --no-print-directory eco-trial eco-trial-check LEVEL=dfs_top \
		ODB=build/dfs_top/route.odb SPEF=build/dfs_top/results/asap7/dfs_top/base/6_final.spef)
	$(call signoff_step,eco-trial-bad,$(MAKE) --no-print-directory eco-trial-bad LEVEL=dfs_classifier)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,flat-timing-bad,! $(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/flat_timing_bad \
		FLAT_CORE_PERIOD=850 FLAT_MODES=func)
