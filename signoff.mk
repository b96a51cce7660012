# make signoff: every level from its sources to GDS, the signoff command on
# each, then the project's own checks. Every step runs even after a failure,
# and the summary lists each one.

SIGNOFF_OUT = build/signoff_make
# The sign-off runs compare their main figures with runs/signoff.csv. After a
# change that moves them, SIGNOFF_RECORD=--record renews the file instead, and
# the renewed file is committed ahead of the next release run.
SIGNOFF_RECORD ?=
SIGNOFF_PARTITIONS = dfs_slice dfs_classifier
# Each step is a make of its own without the jobserver: with it, a step's
# targets (top-final and top-image, eco-trial and eco-trial-check) could run
# side by side, and the image was drawn before the database existed.
STEP_MAKE = $(MAKE) --no-print-directory -j 1

define signoff_step
	@mkdir -p $(SIGNOFF_OUT)
	@echo "== $(1)"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then echo "PASS $(1)" | tee -a $(SIGNOFF_OUT)/summary.txt; \
	  else echo "FAIL $(1) (see $(SIGNOFF_OUT)/$(1).log)" | tee -a $(SIGNOFF_OUT)/summary.txt; fi

endef

.PHONY: signoff signoff-fingerprints signoff-build signoff-runs signoff-checks signoff-checks-base signoff-checks-eco \
	signoff-partitions-eco signoff-runs-partitions signoff-run-dfs_top signoff-run-dfs_top_eco \
	$(addprefix signoff-build-,$(SIGNOFF_PARTITIONS) dfs_top $(addprefix eco-,$(SIGNOFF_PARTITIONS) dfs_top))

signoff:
	@rm -rf $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory -j 3 signoff-run-dfs_top_eco signoff-checks-base signoff-checks-eco
	@$(MAKE) --no-print-directory signoff-fingerprints
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt

# Both revisions of every level, with the sign-off runs as soon as their
# databases exist, at about 14 threads throughout:
# - the base partitions side by side (8 and 4 threads);
# - the base top (8) beside the partitions' ECO rounds (3 each), and then
#   beside the partitions' sign-off runs (6), base and ECO;
# - the top's ECO round (8) beside the base top's sign-off run (6);
# - then (target signoff) the ECO top's sign-off run (7) beside the
#   project's checks on both revisions (4 at most each).
# The partitions sign off before the top, whose levels check reads their
# verdicts.
signoff-build:
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-build-,$(SIGNOFF_PARTITIONS))
	$(MAKE) --no-print-directory -j 2 signoff-build-dfs_top signoff-partitions-eco
	$(MAKE) --no-print-directory -j 2 signoff-build-eco-dfs_top signoff-run-dfs_top

$(addprefix signoff-build-,$(SIGNOFF_PARTITIONS)): signoff-build-%:
	$(call signoff_step,build-$*,$(STEP_MAKE) final final-image LEVEL=$*)

signoff-build-dfs_top:
	$(call signoff_step,build-dfs_top,$(STEP_MAKE) top-final top-image)

$(addprefix signoff-build-eco-,$(SIGNOFF_PARTITIONS) dfs_top): signoff-build-eco-%:
	$(call signoff_step,build-$*_eco,$(STEP_MAKE) eco-$*)

signoff-partitions-eco:
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-build-eco-,$(SIGNOFF_PARTITIONS))
	$(MAKE) --no-print-directory -j 1 signoff-runs-partitions

signoff-runs-partitions:
	$(foreach p,$(SIGNOFF_PARTITIONS),$(foreach r,$(p) $(p)_eco,$(call signoff_step,signoff-$(r),signoff run signoff/$(r).toml -j 6 $(SIGNOFF_RECORD))))

signoff-run-dfs_top:
	$(call signoff_step,signoff-dfs_top,signoff run signoff/dfs_top.toml -j 6 $(SIGNOFF_RECORD))

signoff-run-dfs_top_eco:
	$(call signoff_step,signoff-dfs_top_eco,signoff run signoff/dfs_top_eco.toml -j 7 $(SIGNOFF_RECORD))

# every sign-off run, on databases that are already built
signoff-runs: signoff-runs-partitions signoff-run-dfs_top signoff-run-dfs_top_eco

# the two revisions' checks side by side, each in folders of its own
signoff-checks:
	$(MAKE) --no-print-directory -j 2 signoff-checks-base signoff-checks-eco

signoff-checks-base:
	$(call signoff_step,reset-x,$(STEP_MAKE) reset-x)
	$(call signoff_step,reset-x-bad,$(STEP_MAKE) reset-x-bad)
	$(call signoff_step,bench-bad,$(STEP_MAKE) -f tests/bench.mk bench-bad BENCH_JOBS=4)
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,scan-shift-$(l),$(STEP_MAKE) scan-shift LEVEL=$(l)))
	$(call signoff_step,scan-shift-bad,$(STEP_MAKE) scan-shift-bad)
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,layout-figures-$(l),$(STEP_MAKE) layout-figures LEVEL=$(l)))
	$(call signoff_step,layout-check,$(STEP_MAKE) layout-check)
	$(call signoff_step,layout-check-bad,$(STEP_MAKE) layout-check-bad)
	$(foreach l,$(SIGNOFF_PARTITIONS),$(call signoff_step,eco-trial-$(l),$(STEP_MAKE) eco-trial eco-trial-check LEVEL=$(l) \
		ODB=build/$(l)/final.odb SPEF=build/$(l)/final.spef))
	$(call signoff_step,eco-trial-dfs_top,$(STEP_MAKE) eco-trial eco-trial-check LEVEL=dfs_top \
		ODB=build/dfs_top/final.odb SPEF=build/dfs_top/final.spef)
	$(call signoff_step,eco-trial-bad,$(STEP_MAKE) eco-trial-bad LEVEL=dfs_classifier)
	$(call signoff_step,eco-counts-same,$(STEP_MAKE) eco-counts-same LEVEL=dfs_classifier)
	$(call signoff_step,eco-counts-bad,$(STEP_MAKE) eco-counts-bad LEVEL=dfs_classifier)
	$(call signoff_step,flat-timing,$(STEP_MAKE) flat-timing)
	$(call signoff_step,flat-timing-bad,$(STEP_MAKE) flat-timing-bad)
	$(call signoff_step,flat-timing-period-bad,! $(STEP_MAKE) flat-timing FLAT_BUILD=build/flat_timing_bad \
		FLAT_CORE_PERIOD=850 FLAT_MODES=func)

# the ECO revision: its counts against the base, scan shift, layout figures and flat timing
signoff-checks-eco:
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,eco-counts-$(l),$(STEP_MAKE) eco-counts LEVEL=$(l)))
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,scan-shift-$(l)_eco,$(STEP_MAKE) eco-scan-shift LEVEL=$(l)))
	$(foreach l,$(SIGNOFF_PARTITIONS) dfs_top,$(call signoff_step,layout-figures-$(l)_eco,$(STEP_MAKE) eco-layout-figures LEVEL=$(l)))
	$(call signoff_step,layout-check-eco,$(STEP_MAKE) eco-layout-check)
	$(call signoff_step,flat-timing-eco,$(STEP_MAKE) eco-flat-timing)

ECO_COUNTS_OUT = build/eco_counts

.PHONY: eco-counts eco-counts-same eco-counts-bad

# cells that the ECO added, resized and moved, against the frozen base database
eco-counts:
	python3 scripts/check_eco_counts.py build/$(LEVEL)/final.odb build/$(LEVEL)_eco/final.odb \
		--out $(ECO_COUNTS_OUT)/$(LEVEL)

# the base against itself must pass with every count at zero
eco-counts-same:
	mkdir -p $(ECO_COUNTS_OUT)
	python3 scripts/check_eco_counts.py build/$(LEVEL)/final.odb build/$(LEVEL)/final.odb \
		--out $(ECO_COUNTS_OUT)/same > $(ECO_COUNTS_OUT)/same.txt 2>&1 || { cat $(ECO_COUNTS_OUT)/same.txt; exit 1; }
	cat $(ECO_COUNTS_OUT)/same.txt
	grep -q '^check_eco_counts: 0 failed' $(ECO_COUNTS_OUT)/same.txt

# Copies of the base with 2.5% of the cells moved, 4.5% resized or one macro
# moved must each fail on exactly their own item, and a cut-off copy must fail
# as unreadable.
eco-counts-bad:
	mkdir -p $(ECO_COUNTS_OUT)/bad
	for case in "moved|moved" "resized|added and resized" "macro|macros"; do \
	  change=$${case%%|*}; item=$${case#*|}; \
	  ECO_BAD_IN=build/$(LEVEL)/final.odb ECO_BAD_OUT=$(ECO_COUNTS_OUT)/bad/$$change.odb ECO_BAD_CHANGE=$$change \
	    openroad -no_init -no_splash -threads 4 -exit tests/eco_counts/make_bad.tcl > $(ECO_COUNTS_OUT)/bad/$$change.log 2>&1; \
	  if python3 scripts/check_eco_counts.py build/$(LEVEL)/final.odb $(ECO_COUNTS_OUT)/bad/$$change.odb \
	      --out $(ECO_COUNTS_OUT)/bad/$$change > $(ECO_COUNTS_OUT)/bad/$$change.txt 2>&1; then \
	    echo "check_eco_counts.py passed the $$change copy"; exit 1; \
	  fi; \
	  cat $(ECO_COUNTS_OUT)/bad/$$change.txt; \
	  test $$(grep -c '^FAIL' $(ECO_COUNTS_OUT)/bad/$$change.txt) -eq 1; \
	  grep -q "^FAIL $$item " $(ECO_COUNTS_OUT)/bad/$$change.txt; \
	done
	head -c 2000000 build/$(LEVEL)/final.odb > $(ECO_COUNTS_OUT)/bad/cut.odb
	if python3 scripts/check_eco_counts.py build/$(LEVEL)/final.odb $(ECO_COUNTS_OUT)/bad/cut.odb \
	    --out $(ECO_COUNTS_OUT)/bad/cut > $(ECO_COUNTS_OUT)/bad/cut.txt 2>&1; then \
	  echo "check_eco_counts.py passed a cut-off database"; exit 1; \
	fi
	cat $(ECO_COUNTS_OUT)/bad/cut.txt
	grep -q '^FAIL cannot read the inputs' $(ECO_COUNTS_OUT)/bad/cut.txt

# The build's stage fingerprints beside the committed list of the release run
# (runs/fingerprints.csv), and the first stage of each level that differs
# from it, so that a rebuild elsewhere says where it left the record. The
# list informs and is no part of the verdict.
SIGNOFF_FINGERPRINTS = runs/fingerprints.csv
signoff-fingerprints:
	@if python3 flow/scripts/fingerprints.py write build $(SIGNOFF_OUT)/fingerprints.csv -j 6 \
	    > $(SIGNOFF_OUT)/fingerprints.log 2>&1; then \
	  python3 flow/scripts/fingerprints.py compare $(SIGNOFF_FINGERPRINTS) $(SIGNOFF_OUT)/fingerprints.csv \
	    | tee -a $(SIGNOFF_OUT)/fingerprints.log || true; \
	else \
	  echo "fingerprints: the build's list could not be written (see $(SIGNOFF_OUT)/fingerprints.log)"; \
	fi
