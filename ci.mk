# checks run on every landing

CI_OUT = build/ci
SIGNOFF_JOBS ?= 4
LEVELS = dfs_slice dfs_classifier dfs_top

.PHONY: ci ci-model ci-function ci-mutants ci-flow ci-early ci-floorplan-check ci-function-group ci-layout-group \
	$(addprefix ci-function-,$(LEVELS)) $(addprefix ci-mutants-,$(LEVELS)) ci-floorplan-slice ci-flow-slice \
	ci-flow-classifier ci-flow-top ci-early-slice ci-early-classifier ci-early-top

# The function checks of the three levels and the layout checks of the
# three levels run side by side, in six make slots: three chains of 4
# threads, and the layout's chains, each mostly one thread with placement at 8.
ci: ci-model
	$(MAKE) --no-print-directory -j 6 ci-function-group ci-layout-group
	@echo "ci: every check passed"

ci-function-group: ci-mutants

ci-layout-group: ci-flow ci-early ci-floorplan-check

ci-model:
	python3 -m pytest -q model/tests
	tests/flow_scripts/run.sh

# lock, design description and every testbench run, per level; mutants and
# coverage of a level once its benches pass
ci-function: $(addprefix ci-function-,$(LEVELS))

ci-mutants: $(addprefix ci-mutants-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$*.function

$(addprefix ci-mutants-,$(LEVELS)): ci-mutants-%: ci-function-%
	signoff run signoff/$*.toml --only mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$*.mutants

# dfs_slice through global placement, the classifier's floorplan and the
# top's floorplan on the partitions' floorplan views. The slice's placement,
# the classifier and the top's views need only the floorplans before them,
# so they run side by side.
ci-flow: ci-flow-slice ci-flow-classifier ci-flow-top

ci-floorplan-slice:
	$(MAKE) --no-print-directory floorplan LEVEL=dfs_slice

ci-flow-slice: ci-floorplan-slice
	$(MAKE) --no-print-directory ci-place LEVEL=dfs_slice

ci-flow-classifier:
	$(MAKE) --no-print-directory floorplan LEVEL=dfs_classifier

ci-flow-top: ci-floorplan-slice ci-flow-classifier
	$(MAKE) --no-print-directory top-floorplan TOP_VIEW_STAGE=floorplan

ci-early: ci-early-slice ci-early-classifier ci-early-top

ci-early-slice: ci-flow-slice
	signoff run signoff/dfs_slice.toml --early build/dfs_slice/global_place.odb -j 8 --out $(CI_OUT)/dfs_slice.early

ci-early-classifier: ci-flow-classifier
	signoff run signoff/dfs_classifier.toml --early build/dfs_classifier/floorplan.odb -j 8 --out $(CI_OUT)/dfs_classifier.early

ci-early-top: ci-flow-top
	signoff run signoff/dfs_top.toml --early build/dfs_top/floorplan.odb -j 8 --out $(CI_OUT)/dfs_top.early

# the floorplan check must pass on the placed slice and fail on the bad case
ci-floorplan-check: ci-flow-slice
	python3 scripts/check_floorplan.py dfs_slice --build build/dfs_slice --config flow/dfs_slice/config.mk --stage global_place
	mkdir -p $(CI_OUT)
	if python3 scripts/check_floorplan.py dfs_slice --facts tests/cases/check_floorplan_bad.json --config flow/dfs_slice/config.mk > $(CI_OUT)/floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan.py passed the bad case"; exit 1; \
	fi
	cat $(CI_OUT)/floorplan_bad.txt
	test $$(grep -c '^FAIL' $(CI_OUT)/floorplan_bad.txt) -eq 6
	grep -q '^check_floorplan: 6 failed' $(CI_OUT)/floorplan_bad.txt
